// Engine configuration ring node

module tmu_engine_ring (
    input  wire ring_clk,
    input  wire ring_rst_n,
    input  wire ring_in_valid,
    input  wire [7:0] ring_in_data,
    output reg  ring_out_valid,
    output reg  [7:0] ring_out_data,
    output reg  halt,
    output reg  access_request,
    output reg  access_write,
    output reg  [15:0] access_address,
    output reg  [31:0] access_data,
    input  wire access_acknowledge,
    input  wire [31:0] access_read_data,
    input  wire access_refused,
    input  wire core_running
);

    localparam COMMAND_WRITE = 2'd1;
    localparam COMMAND_READ = 2'd2;

    reg [3:0] position;
    reg [1:0] command;
    reg mine;
    reg local_read;
    reg core_pending;
    reg want;
    reg request_held;
    reg acknowledge_low;
    reg performed;
    reg refused;
    reg read_ok;
    reg [31:8] read_value;

    wire acknowledge;
    wire running;

    tmu_sync u_acknowledge_sync (
        .clk(ring_clk),
        .d(access_acknowledge),
        .q(acknowledge)
    );

    tmu_sync u_running_sync (
        .clk(ring_clk),
        .d(core_running),
        .q(running)
    );

    // Decode the byte on the input
    wire at_byte = ring_in_valid;
    wire first_byte = at_byte && position == 4'd0;
    wire read_decide = at_byte && position == 4'd3 && mine && command == COMMAND_READ;
    wire write_decide = at_byte && position == 4'd7 && mine && command == COMMAND_WRITE;
    wire read_resolve = at_byte && position == 4'd7 && mine && command == COMMAND_READ;
    wire frame_end = !ring_in_valid || position == 4'd11;

    // Decode the address
    wire is_control = access_address == 16'h0100;
    wire is_status = access_address == 16'h0101;
    wire is_store = access_address[15:8] == 8'h00;
    wire is_overflow = access_address[15:8] == 8'h02;
    wire core_read = is_status | is_store | is_overflow;
    wire core_write = is_status | is_store;

    wire core_now = (read_decide && core_read) || (write_decide && core_write);
    wire answered = access_request && acknowledge_low && acknowledge;

    // Answer a pending read at byte 7
    // The core holds the read data and refusal stable while the synchronized acknowledge is high.
    wire read_now = local_read || (core_pending && answered && !access_refused);
    wire [31:0] read_source = local_read ? {31'd0, halt} : access_read_data;

    // Resolve a pending write at byte 11
    wire write_done = core_pending && command == COMMAND_WRITE && answered && !access_refused;
    wire write_failed = core_pending && command == COMMAND_WRITE && !write_done;

    // Rotate node numbers 1 to 4 so that node 1 is always the next engine
    // The engine has no input for its own number, so the rewrite sits between ring_in_data and the ring register.
    wire [2:0] node_in = ring_in_data[2:0];
    wire [2:0] node_out = node_in == 3'd1 ? 3'd4 : node_in - 3'd1;
    wire rotate = node_in >= 3'd1 && node_in <= 3'd4;

    reg [7:0] byte_out;

    always @(*) begin
        byte_out = ring_in_data;
        if (position == 4'd0 && rotate)
            byte_out = {ring_in_data[7:3], node_out};
        else if (position == 4'd7 && read_resolve && read_now)
            byte_out = read_source[7:0];
        else if (position == 4'd8 && read_ok)
            byte_out = read_value[15:8];
        else if (position == 4'd9 && read_ok)
            byte_out = read_value[23:16];
        else if (position == 4'd10 && read_ok)
            byte_out = read_value[31:24];
        else if (position == 4'd11 && mine)
            byte_out = ring_in_data | {6'd0, refused | write_failed, performed | write_done};
    end

    // Pass the byte on
    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            ring_out_valid <= 1'b0;
        else
            ring_out_valid <= ring_in_valid;
        ring_out_data <= byte_out;
    end

    // Count the bytes of a frame
    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            position <= 4'd0;
        else if (!ring_in_valid)
            position <= 4'd0;
        else if (position != 4'd12)
            position <= position + 4'd1;
    end

    // Capture the header, address and write data
    always @(posedge ring_clk) begin
        if (first_byte) begin
            command <= ring_in_data[6:5];
            access_write <= ring_in_data[6:5] == COMMAND_WRITE;
        end
        if (at_byte && position == 4'd1)
            access_address[15:8] <= ring_in_data;
        if (at_byte && position == 4'd2)
            access_address[7:0] <= ring_in_data;
        if (at_byte && position == 4'd3)
            access_data[7:0] <= ring_in_data;
        if (at_byte && position == 4'd4)
            access_data[15:8] <= ring_in_data;
        if (at_byte && position == 4'd5)
            access_data[23:16] <= ring_in_data;
        if (at_byte && position == 4'd6)
            access_data[31:24] <= ring_in_data;
    end

    // Decide whether the frame is for this node
    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            mine <= 1'b0;
        else if (first_byte)
            mine <= (ring_in_data[6:5] == COMMAND_WRITE && (node_in == 3'd1 || node_in == 3'd7))
                || (ring_in_data[6:5] == COMMAND_READ && node_in == 3'd1);
        else if (frame_end)
            mine <= 1'b0;
    end

    // Perform local accesses and record the frame status
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            halt <= 1'b1;
            local_read <= 1'b0;
            core_pending <= 1'b0;
            performed <= 1'b0;
            refused <= 1'b0;
            read_ok <= 1'b0;
        end
        else if (first_byte) begin
            local_read <= 1'b0;
            core_pending <= 1'b0;
            performed <= 1'b0;
            refused <= 1'b0;
            read_ok <= 1'b0;
        end
        else begin
            if (read_decide) begin
                local_read <= is_control;
                core_pending <= core_read && running;
                refused <= !is_control && !(core_read && running);
            end
            if (write_decide) begin
                if (is_control)
                    halt <= access_data[0];
                performed <= is_control;
                core_pending <= core_write && running;
                refused <= !is_control && !(core_write && running);
            end
            if (read_resolve) begin
                read_ok <= read_now;
                performed <= read_now;
                refused <= !read_now;
                core_pending <= 1'b0;
            end
        end
    end

    // Hold the read answer for bytes 8 to 10
    // Capture only under read_now, so core read data is taken while the synchronized acknowledge is high.
    always @(posedge ring_clk) begin
        if (read_resolve && read_now)
            read_value <= read_source[31:8];
    end

    // Run the request and acknowledge handshake with the core clock
    // An acknowledge counts only after it was seen low in the cycle after the request rose, so a late acknowledge of an access abandoned at a frame end never answers a new request.
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            access_request <= 1'b0;
            want <= 1'b0;
            request_held <= 1'b0;
            acknowledge_low <= 1'b0;
        end
        else if (frame_end) begin
            access_request <= 1'b0;
            want <= 1'b0;
            request_held <= 1'b0;
            acknowledge_low <= 1'b0;
        end
        else begin
            if ((core_now && running) || want)
                want <= 1'b1;
            if (((core_now && running) || want) && !acknowledge)
                access_request <= 1'b1;
            request_held <= access_request;
            if (request_held && !acknowledge)
                acknowledge_low <= 1'b1;
        end
    end

endmodule
