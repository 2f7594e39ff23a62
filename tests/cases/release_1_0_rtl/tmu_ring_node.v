// Ring master and top register node

module tmu_ring_node (
    input  wire ring_clk,
    input  wire rst_n,

    input  wire ring_in_valid,
    input  wire [7:0] ring_in_data,
    output reg  ring_out_valid,
    output reg  [7:0] ring_out_data,

    output reg  chain_in_valid,
    output reg  [7:0] chain_in_data,
    input  wire chain_out_valid,
    input  wire [7:0] chain_out_data,

    output reg  request,
    output reg  request_write,
    output reg  [1:0] request_clear,
    input  wire acknowledge,
    input  wire [9:0] response
);

    localparam [31:0] IDENTIFIER = 32'h544D5530;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] WAIT_ACK = 2'd1;
    localparam [1:0] WAIT_RELEASE = 2'd2;

    reg in_previous;
    reg in_frame;
    reg [3:0] in_count;
    reg [7:0] saved_first;
    reg first_held;
    reg [1:0] command;
    reg [2:0] node;
    reg [15:0] address;

    reg answer_active;
    reg answer_read;
    reg answer_wait;
    reg [31:0] answer_data;
    reg [1:0] answer_status;
    reg [1:0] handshake;

    reg out_previous;
    reg out_frame;
    reg out_keep;
    reg [3:0] out_count;

    wire acknowledge_synced;
    wire in_start;
    wire in_byte;
    wire [3:0] in_position;
    wire ours;
    wire core_register;
    wire launch;
    wire out_start;
    wire out_byte;
    wire [3:0] out_position;
    wire out_pass;
    wire deadline;
    wire answered;

    tmu_sync u_acknowledge_sync (
        .clk(ring_clk),
        .d(acknowledge),
        .q(acknowledge_synced)
    );

    // Input register, kept out of reset so a frame can follow a ring reset at once
    always @(posedge ring_clk) begin
        chain_in_valid <= ring_in_valid;
        chain_in_data <= ring_in_data;
        in_previous <= chain_in_valid;
        out_previous <= chain_out_valid;
    end

    // Track the byte position of the incoming frame
    assign in_start = chain_in_valid & !in_previous;
    assign in_byte = chain_in_valid & in_frame;
    assign in_position = in_start ? 4'd0 : in_count;

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
            in_count <= 4'd0;
        end else if (in_start) begin
            in_frame <= 1'b1;
            in_count <= 4'd1;
        end else if (in_byte && in_count != 4'd11) begin
            in_count <= in_count + 4'd1;
        end else begin
            in_frame <= 1'b0;
        end
    end

    // Decode command, node and address
    always @(posedge ring_clk) begin
        if (in_start) begin
            command <= chain_in_data[6:5];
            node <= chain_in_data[2:0];
            saved_first <= chain_in_data;
        end
        if (in_byte && in_position == 4'd1)
            address[15:8] <= chain_in_data;
        if (in_byte && in_position == 4'd2)
            address[7:0] <= chain_in_data;
    end

    assign ours = (node == 3'd0) & (command == 2'd1 | command == 2'd2);
    assign core_register = (address == 16'h0001);

    // Start reads after the address and writes with write data bits [15:8]
    assign launch = in_byte & ours & core_register & (handshake == IDLE)
                    & (command == 2'd2 ? in_position == 4'd3 : in_position == 4'd4);

    // Track the byte position of the returning frame
    assign out_start = chain_out_valid & !out_previous;
    assign out_byte = chain_out_valid & out_frame;
    assign out_position = out_start ? 4'd0 : out_count;
    assign out_pass = out_start ? first_held : out_keep & out_byte;

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            out_frame <= 1'b0;
            out_keep <= 1'b0;
            out_count <= 4'd0;
        end else if (out_start) begin
            out_frame <= 1'b1;
            out_keep <= first_held;
            out_count <= 4'd1;
        end else if (out_byte && out_count != 4'd11) begin
            out_count <= out_count + 4'd1;
        end else begin
            out_frame <= 1'b0;
            out_keep <= 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (!rst_n)
            first_held <= 1'b0;
        else if (in_start)
            first_held <= 1'b1;
        else if (out_start)
            first_held <= 1'b0;
    end

    // Give up on the core once its answer is due
    assign deadline = (out_start | out_byte) & answer_active & answer_wait
                      & (answer_read ? out_position == 4'd7 : out_position == 4'd11);
    assign answered = (handshake == WAIT_ACK) & acknowledge_synced & !deadline;

    // Answer the frame
    always @(posedge ring_clk) begin
        if (!rst_n) begin
            answer_active <= 1'b0;
            answer_read <= 1'b0;
            answer_wait <= 1'b0;
            answer_data <= 32'd0;
            answer_status <= 2'd0;
        end else if (in_byte && in_position == 4'd3) begin
            answer_active <= ours;
            answer_read <= (command == 2'd2);
            answer_wait <= ours & core_register;
            answer_data <= (address == 16'h0000 && command == 2'd2) ? IDENTIFIER : 32'd0;
            if (address == 16'h0000 && command == 2'd2)
                answer_status <= 2'b01;
            else if (core_register)
                answer_status <= 2'b00;
            else
                answer_status <= 2'b10;
        end else if (deadline) begin
            answer_wait <= 1'b0;
            answer_status <= 2'b10;
        end else if (answered && answer_wait) begin
            answer_wait <= 1'b0;
            answer_status <= 2'b01;
            if (answer_read)
                answer_data <= {22'd0, response};
        end
    end

    // Four-phase handshake with the core domain
    always @(posedge ring_clk) begin
        if (!rst_n) begin
            handshake <= WAIT_RELEASE;
            request <= 1'b0;
            request_write <= 1'b0;
            request_clear <= 2'd0;
        end else begin
            case (handshake)
                IDLE: begin
                    if (launch) begin
                        handshake <= WAIT_ACK;
                        request <= 1'b1;
                        request_write <= (command == 2'd1);
                        request_clear <= chain_in_data[1:0];
                    end
                end
                WAIT_ACK: begin
                    if (acknowledge_synced || deadline) begin
                        handshake <= WAIT_RELEASE;
                        request <= 1'b0;
                    end
                end
                default: begin
                    if (!acknowledge_synced)
                        handshake <= IDLE;
                end
            endcase
        end
    end

    // Output register: restore byte 0 and insert the answer
    always @(posedge ring_clk) begin
        if (!rst_n)
            ring_out_valid <= 1'b0;
        else
            ring_out_valid <= out_pass;
    end

    always @(posedge ring_clk) begin
        if (out_position == 4'd0)
            ring_out_data <= saved_first;
        else if (answer_active && answer_read && out_position == 4'd7)
            ring_out_data <= answer_data[7:0];
        else if (answer_active && answer_read && out_position == 4'd8)
            ring_out_data <= answer_data[15:8];
        else if (answer_active && answer_read && out_position == 4'd9)
            ring_out_data <= answer_data[23:16];
        else if (answer_active && answer_read && out_position == 4'd10)
            ring_out_data <= answer_data[31:24];
        else if (answer_active && out_position == 4'd11)
            ring_out_data <= {6'd0, answer_status[1] | deadline, answer_status[0] & !deadline};
        else
            ring_out_data <= chain_out_data;
    end

endmodule
