// Engine register access on the core clock

module tmu_engine_access #(
    parameter THREADS = 6
) (
    input  wire clk,
    input  wire rst_n,
    input  wire access_request,
    input  wire access_write,
    input  wire [15:0] access_address,
    input  wire [31:0] access_data,
    output reg  access_acknowledge,
    output reg  [31:0] access_read_data,
    output reg  access_refused,
    input  wire halted,
    input  wire clear_done,
    input  wire [THREADS-1:0] trapped,
    output reg  [THREADS-1:0] trap_clear,
    input  wire [255:0] overflow_flag,
    input  wire [255:0] overflow_armed,
    output reg  store_access,
    input  wire [31:0] store_read_data
);

    reg store_wait;
    reg request_idle;
    wire request;

    // Bring the request into the core clock
    tmu_sync u_request_sync (
        .clk(clk),
        .d(access_request),
        .q(request)
    );

    // The ring node holds the address and data stable while the request is high
    wire is_status = access_address == 16'h0101;
    wire is_store = access_address[15:8] == 8'h00;
    wire is_overflow = access_address[15:8] == 8'h02;

    // Start only on a request that rose after the core reset and after the previous access
    // A request that a core reset cut may still be high when the reset ends, and answering it would send a late acknowledge.
    wire start = request && request_idle && !store_access;
    wire store_refused = access_write && !halted;

    wire [31:0] status_word;
    assign status_word[0] = halted;
    assign status_word[1] = clear_done;
    assign status_word[7:2] = 6'd0;
    assign status_word[8 +: THREADS] = trapped;
    assign status_word[31:8 + THREADS] = {(24 - THREADS){1'b0}};

    // Answer a request
    always @(posedge clk) begin
        if (!rst_n) begin
            access_acknowledge <= 1'b0;
            store_access <= 1'b0;
            store_wait <= 1'b0;
            request_idle <= 1'b0;
            trap_clear <= {THREADS{1'b0}};
        end
        else begin
            store_access <= start && is_store && !store_refused;
            store_wait <= store_access && request;
            if (!request)
                request_idle <= 1'b1;
            else if (start)
                request_idle <= 1'b0;
            trap_clear <= (start && is_status && access_write) ? access_data[8 +: THREADS] : {THREADS{1'b0}};
            if (!request)
                access_acknowledge <= 1'b0;
            else if (store_wait || (start && !(is_store && !store_refused)))
                access_acknowledge <= 1'b1;
        end
    end

    // Hold the answer until the request falls
    always @(posedge clk) begin
        if (store_wait) begin
            access_read_data <= store_read_data;
            access_refused <= 1'b0;
        end
        else if (start) begin
            access_read_data <= is_overflow ? {30'd0, overflow_armed[access_address[7:0]], overflow_flag[access_address[7:0]]} : status_word;
            access_refused <= is_store ? store_refused : !(is_status || is_overflow);
        end
    end

endmodule
