// Tag-matching engine

`include "tmu_threads.vh"

module tmu_engine #(
    parameter THREADS = `TMU_THREADS,
    localparam TW = (THREADS > 8) ? 4 : 3
) (
    input  wire clk,
    input  wire ring_clk,
    input  wire rst_n,
    input  wire ring_rst_n,
    input  wire disp_valid,
    input  wire disp_next,
    input  wire [TW-1:0] disp_thread,
    input  wire disp_beat,
    input  wire [127:0] disp_data,
    output wire disp_ready,
    output wire evt_valid,
    output wire [127:0] evt_data,
    input  wire evt_ready,
    output wire rel_valid,
    output wire rel_next,
    output wire [TW-1:0] rel_thread,
    input  wire ring_in_valid,
    input  wire [7:0] ring_in_data,
    output wire ring_out_valid,
    output wire [7:0] ring_out_data,
    input  wire scan_en,
    input  wire [4:0] scan_in,
    output wire [4:0] scan_out
);

    localparam SLOTS = (THREADS > 8) ? THREADS : 8;
    localparam SW = (SLOTS > 8) ? 4 : 3;
    localparam RW = TW + 3;
    localparam integer LAST = SLOTS - 1;
    localparam [SW-1:0] LAST_SLOT = LAST[SW-1:0];
    localparam NUMBERS = 1 << TW;

    // Walk state layout
    localparam W_HEAD = 0;
    localparam W_CUR = 34;
    localparam W_PREV = 42;
    localparam W_PREV_VALID = 50;
    localparam W_PREV_MATCH = 51;
    localparam W_PREV_DATA = 115;
    localparam W_CUR_DATA = 163;
    localparam W_NEW = 219;
    localparam W_STEPS = 227;
    localparam W_PHASE = 236;
    localparam W_OUTCOME = 238;
    localparam WALK_W = 240;

    // Walk state fields cleared by a core reset
    localparam [WALK_W-1:0] WALK_CLEAR = (240'd1 << (W_HEAD + 16)) | (240'd1 << (W_HEAD + 33)) | (240'd1 << W_PREV_VALID)
        | (240'h1FF << W_STEPS) | (240'd3 << W_PHASE) | (240'd3 << W_OUTCOME);

    localparam OUTCOME_NONE = 2'd0;
    localparam OUTCOME_MATCHED = 2'd1;
    localparam OUTCOME_STORED = 2'd2;
    localparam OUTCOME_OVERFLOW = 2'd3;

    localparam OPCODE_CUSTOM = 7'b0001011;
    localparam OPCODE_STORE = 7'b0100011;

    // Thread-control window of the list unit
    localparam [11:0] ADDRESS_APPEND = 12'h100;
    localparam [11:0] ADDRESS_DONE = 12'h104;

    assign scan_out = 5'd0;

    // Register the dispatch port
    reg disp_valid_q;
    reg disp_next_q;
    reg [TW-1:0] disp_thread_q;
    reg disp_beat_q;
    reg [127:0] disp_data_q;
    reg disp_ready_q;

    always @(posedge clk) begin
        if (!rst_n)
            disp_valid_q <= 1'b0;
        else
            disp_valid_q <= disp_valid;
        disp_next_q <= disp_next;
        disp_thread_q <= disp_thread;
        disp_beat_q <= disp_beat;
        disp_data_q <= disp_data;
    end

    assign disp_ready = disp_ready_q;

    // Keep per-thread control in ungated flops
    reg [THREADS-1:0] running;
    reg [THREADS-1:0] next_valid;
    reg [THREADS-1:0] request_partial;
    reg [THREADS-1:0] next_partial;
    reg [THREADS-1:0] trapped;
    reg [THREADS-1:0] walked;
    reg [7:0] program_counter [0:THREADS-1];

    // Thread state as read by the pipeline, zero for numbers without a thread
    // Stage thread numbers run over every TW-bit value (slots 6 and 7 with six threads), so each read goes through these views and never selects a missing element.
    wire [NUMBERS-1:0] thread_running;
    wire [NUMBERS-1:0] thread_next_valid;
    wire [NUMBERS-1:0] thread_walked;
    wire [7:0] thread_pc [0:NUMBERS-1];

    wire [63:0] request_match [0:NUMBERS-1];
    wire [63:0] request_ignore [0:NUMBERS-1];
    wire [7:0] request_list [0:NUMBERS-1];
    wire [1:0] request_operation [0:NUMBERS-1];
    wire request_kind [0:NUMBERS-1];
    wire [31:0] request_handle [0:NUMBERS-1];
    wire [15:0] request_length [0:NUMBERS-1];
    wire [WALK_W-1:0] walk [0:NUMBERS-1];

    wire [THREADS-1:0] request_first;
    wire [THREADS-1:0] request_second;
    wire [THREADS-1:0] next_first;
    wire [THREADS-1:0] next_second;
    wire [THREADS-1:0] move;
    wire [THREADS-1:0] walk_write;
    wire [WALK_W-1:0] walk_data;

    // Release decided in S2
    wire release_now;
    wire [TW-1:0] release_thread;
    wire trap_now;

    // Walk state and program counter written in S6
    wire s6_walk_write;
    wire s6_pc_write;
    reg [7:0] s6_pc_next;
    reg [TW-1:0] s6_thread;

    wire [THREADS-1:0] trap_clear;

    genvar t;
    generate
        for (t = 0; t < THREADS; t = t + 1) begin : thread
            wire dispatched = disp_valid_q && disp_thread_q == t;
            wire released = release_now && release_thread == t;

            assign request_first[t] = dispatched && !disp_next_q && !disp_beat_q;
            assign request_second[t] = dispatched && !disp_next_q && disp_beat_q && request_partial[t];
            assign next_first[t] = dispatched && disp_next_q && !disp_beat_q;
            assign next_second[t] = dispatched && disp_next_q && disp_beat_q && next_partial[t];
            assign move[t] = next_valid[t] && (released || !running[t]);
            assign walk_write[t] = s6_walk_write && s6_thread == t;

            assign thread_running[t] = running[t];
            assign thread_next_valid[t] = next_valid[t];
            assign thread_walked[t] = walked[t];
            assign thread_pc[t] = program_counter[t];

            tmu_engine_thread #(
                .WALK_W(WALK_W),
                .WALK_CLEAR(WALK_CLEAR)
            ) u_state (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .request_first(request_first[t]),
                .request_second(request_second[t]),
                .next_first(next_first[t]),
                .next_second(next_second[t]),
                .move(move[t]),
                .beat(disp_data_q),
                .match(request_match[t]),
                .ignore(request_ignore[t]),
                .list(request_list[t]),
                .operation(request_operation[t]),
                .kind(request_kind[t]),
                .handle(request_handle[t]),
                .length(request_length[t]),
                .walk_write(walk_write[t]),
                .walk_data(walk_data),
                .walk(walk[t])
            );

            // Start, release and park the thread
            always @(posedge clk) begin
                if (!rst_n) begin
                    running[t] <= 1'b0;
                    next_valid[t] <= 1'b0;
                    request_partial[t] <= 1'b0;
                    next_partial[t] <= 1'b0;
                end
                else begin
                    if (move[t])
                        running[t] <= 1'b1;
                    else if (released)
                        running[t] <= 1'b0;
                    else if ((request_first[t] && !disp_data_q[76]) || request_second[t])
                        running[t] <= 1'b1;

                    // Keep a next request that completes in the cycle the previous one moves on
                    if ((next_first[t] && !disp_data_q[76]) || next_second[t])
                        next_valid[t] <= 1'b1;
                    else if (move[t])
                        next_valid[t] <= 1'b0;

                    if (request_first[t])
                        request_partial[t] <= disp_data_q[76];
                    else if (request_second[t])
                        request_partial[t] <= 1'b0;

                    if (next_first[t])
                        next_partial[t] <= disp_data_q[76];
                    else if (next_second[t])
                        next_partial[t] <= 1'b0;
                end
            end

            // Mark the request's own walk state
            // The outcome survives a release, so done traps until the new request has written the walk state.
            always @(posedge clk) begin
                if (!rst_n)
                    walked[t] <= 1'b0;
                else if (released)
                    walked[t] <= 1'b0;
                else if (walk_write[t])
                    walked[t] <= 1'b1;
            end

            // Record traps until the ring clears them
            always @(posedge clk) begin
                if (!rst_n)
                    trapped[t] <= 1'b0;
                else if (released && trap_now)
                    trapped[t] <= 1'b1;
                else if (trap_clear[t])
                    trapped[t] <= 1'b0;
            end
        end

        for (t = THREADS; t < NUMBERS; t = t + 1) begin : missing
            assign thread_running[t] = 1'b0;
            assign thread_next_valid[t] = 1'b0;
            assign thread_walked[t] = 1'b0;
            assign thread_pc[t] = 8'd0;
            assign request_match[t] = 64'd0;
            assign request_ignore[t] = 64'd0;
            assign request_list[t] = 8'd0;
            assign request_operation[t] = 2'd0;
            assign request_kind[t] = 1'b0;
            assign request_handle[t] = 32'd0;
            assign request_length[t] = 16'd0;
            assign walk[t] = {WALK_W{1'b0}};
        end
    endgenerate

    // Clear the list-head words after reset
    reg [8:0] clear_count;
    wire clear_done = clear_count[8];

    always @(posedge clk) begin
        if (!rst_n)
            clear_count <= 9'd0;
        else if (!clear_done)
            clear_count <= clear_count + 9'd1;
    end

    // Bring halt into the core clock
    wire halt_ring;
    wire halt;

    tmu_sync u_halt_sync (
        .clk(clk),
        .d(halt_ring),
        .q(halt)
    );

    always @(posedge clk) begin
        if (!rst_n)
            disp_ready_q <= 1'b0;
        else
            disp_ready_q <= clear_done && !halt;
    end

    wire halted = halt && !(|running) && !(|next_valid) && !(|request_partial) && !(|next_partial) && !disp_valid_q;

    // Hold overflow flags and free entries in flops
    reg [255:0] overflow_flag;
    reg [255:0] overflow_armed;
    reg [255:0] free_posted;
    reg [255:0] free_unexpected;

    // Reach the registers from the ring
    wire access_request;
    wire access_write;
    wire [15:0] access_address;
    wire [31:0] access_data;
    wire access_acknowledge;
    wire [31:0] access_read_data;
    wire access_refused;
    wire store_access;
    wire [31:0] store_read_data;
    reg core_running;

    always @(posedge clk) begin
        core_running <= rst_n;
    end

    tmu_engine_ring u_ring (
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .halt(halt_ring),
        .access_request(access_request),
        .access_write(access_write),
        .access_address(access_address),
        .access_data(access_data),
        .access_acknowledge(access_acknowledge),
        .access_read_data(access_read_data),
        .access_refused(access_refused),
        .core_running(core_running)
    );

    tmu_engine_access #(
        .THREADS(THREADS)
    ) u_access (
        .clk(clk),
        .rst_n(rst_n),
        .access_request(access_request),
        .access_write(access_write),
        .access_address(access_address),
        .access_data(access_data),
        .access_acknowledge(access_acknowledge),
        .access_read_data(access_read_data),
        .access_refused(access_refused),
        .halted(halted),
        .clear_done(clear_done),
        .trapped(trapped),
        .trap_clear(trap_clear),
        .overflow_flag(overflow_flag),
        .overflow_armed(overflow_armed),
        .store_access(store_access),
        .store_read_data(store_read_data)
    );

    // S0 thread select and instruction fetch
    // A thread issues again only after its previous instruction has written back, so there is no forwarding.
    reg [SW-1:0] slot;

    always @(posedge clk) begin
        if (!rst_n)
            slot <= {SW{1'b0}};
        else if (slot == LAST_SLOT)
            slot <= {SW{1'b0}};
        else
            slot <= slot + 1'b1;
    end

    wire [TW-1:0] s0_thread = slot[TW-1:0];
    wire s0_valid = thread_running[s0_thread] && !store_access;

    tmu_sram_256x32 u_store (
        .clk(clk),
        .enable(s0_valid | store_access),
        .write(store_access & access_write),
        .address(store_access ? access_address[7:0] : thread_pc[s0_thread]),
        .write_data(access_data),
        .read_data(store_read_data)
    );

    // S1 instruction and register read
    reg s1_valid;
    reg [TW-1:0] s1_thread;
    reg [7:0] s1_pc;

    always @(posedge clk) begin
        if (!rst_n)
            s1_valid <= 1'b0;
        else
            s1_valid <= s0_valid;
        s1_thread <= s0_thread;
        s1_pc <= thread_pc[s0_thread];
    end

    wire [31:0] s1_instruction = store_read_data;
    wire [63:0] register_a;
    wire [63:0] register_b;

    reg s7_write;
    reg [RW-1:0] s7_address;
    reg [63:0] s7_mask;
    reg [31:0] s7_result;

    generate
        if (RW == 6) begin : registers_64
            tmu_regfile_64x64 u_registers_a (
                .clk(clk),
                .read_enable(s1_valid),
                .read_address({s1_thread, s1_instruction[18:16]}),
                .read_data(register_a),
                .write_enable(s7_write),
                .write_address(s7_address),
                .write_mask(s7_mask),
                .write_data({s7_result, s7_result})
            );

            tmu_regfile_64x64 u_registers_b (
                .clk(clk),
                .read_enable(s1_valid),
                .read_address({s1_thread, s1_instruction[23:21]}),
                .read_data(register_b),
                .write_enable(s7_write),
                .write_address(s7_address),
                .write_mask(s7_mask),
                .write_data({s7_result, s7_result})
            );
        end
        else begin : registers_128
            tmu_regfile_128x64 u_registers_a (
                .clk(clk),
                .read_enable(s1_valid),
                .read_address({s1_thread, s1_instruction[18:16]}),
                .read_data(register_a),
                .write_enable(s7_write),
                .write_address(s7_address),
                .write_mask(s7_mask),
                .write_data({s7_result, s7_result})
            );

            tmu_regfile_128x64 u_registers_b (
                .clk(clk),
                .read_enable(s1_valid),
                .read_address({s1_thread, s1_instruction[23:21]}),
                .read_data(register_b),
                .write_enable(s7_write),
                .write_address(s7_address),
                .write_mask(s7_mask),
                .write_data({s7_result, s7_result})
            );
        end
    endgenerate

    // S2 operands, decode, events and releases
    reg s2_valid;
    reg [TW-1:0] s2_thread;
    reg [7:0] s2_pc;
    reg [31:0] s2_instruction;

    always @(posedge clk) begin
        if (!rst_n)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
        s2_thread <= s1_thread;
        s2_pc <= s1_pc;
        s2_instruction <= s1_instruction;
    end

    wire [6:0] opcode = s2_instruction[6:0];
    wire [2:0] funct3 = s2_instruction[14:12];
    wire [6:0] funct7 = s2_instruction[31:25];
    wire [4:0] rd = s2_instruction[11:7];
    wire [4:0] rs1 = s2_instruction[19:15];
    wire [4:0] rs2 = s2_instruction[24:20];

    wire [31:0] rs1_value = rs1 == 5'd0 ? 32'd0 : (rs1[0] ? register_a[63:32] : register_a[31:0]);
    wire [31:0] rs2_value = rs2 == 5'd0 ? 32'd0 : (rs2[0] ? register_b[63:32] : register_b[31:0]);

    wire [31:0] imm_i = {{20{s2_instruction[31]}}, s2_instruction[31:20]};
    wire [31:0] imm_u = {s2_instruction[31:12], 12'd0};
    wire [11:0] imm_s = {s2_instruction[31:25], s2_instruction[11:7]};
    wire [7:0] branch_offset = {s2_instruction[29:25], s2_instruction[11:9]};

    wire is_lui = opcode == 7'b0110111;
    wire is_auipc = opcode == 7'b0010111;
    wire is_jal = opcode == 7'b1101111;
    wire is_jalr = opcode == 7'b1100111 && funct3 == 3'd0;
    wire is_branch = opcode == 7'b1100011 && funct3 != 3'd2 && funct3 != 3'd3;
    wire shift_code = funct7 == 7'b0000000 || (funct3 == 3'd5 && funct7 == 7'b0100000);
    wire is_op_imm = opcode == 7'b0010011 && (funct3 == 3'd1 || funct3 == 3'd5 ? shift_code : 1'b1);
    wire is_op = opcode == 7'b0110011 && (funct7 == 7'b0000000 || (funct7 == 7'b0100000 && (funct3 == 3'd0 || funct3 == 3'd5)));
    wire is_fence = opcode == 7'b0001111;

    // Decode the list instructions
    // Append and done are word stores with base x0, so their address is the immediate and is known in S2 without an adder.
    wire is_custom = opcode == OPCODE_CUSTOM && rd == 5'd0 && rs1 == 5'd0;
    wire is_control_store = opcode == OPCODE_STORE && funct3 == 3'd2 && rs1 == 5'd0;
    wire is_walk = is_custom && funct3 == 3'd0;
    wire is_compare = is_custom && funct3 == 3'd1;
    wire is_unlink = is_custom && funct3 == 3'd2 && s2_instruction[31:20] == 12'd0;
    wire is_append = is_control_store && imm_s == ADDRESS_APPEND;
    wire is_done = is_control_store && imm_s == ADDRESS_DONE;
    wire is_list_unit = is_walk | is_compare | is_unlink | is_append;

    wire writes_rd = is_lui | is_auipc | is_jal | is_jalr | is_op_imm | is_op;
    wire reads_rs1 = is_jalr | is_branch | is_op_imm | is_op;
    wire reads_rs2 = is_branch | is_op | is_append | is_done;
    wire known = is_lui | is_auipc | is_jal | is_jalr | is_branch | is_op_imm | is_op | is_fence | is_list_unit | is_done;
    wire illegal = !known || (writes_rd && rd[4]) || (reads_rs1 && rs1[4]) || (reads_rs2 && rs2[4]);

    // Thread state seen in S2
    wire s2_kind = request_kind[s2_thread];
    wire [1:0] s2_operation = request_operation[s2_thread];
    wire [7:0] s2_list = request_list[s2_thread];
    wire [31:0] s2_handle = request_handle[s2_thread];
    wire [15:0] s2_length = request_length[s2_thread];
    wire [63:0] s2_match = request_match[s2_thread];
    wire [WALK_W-1:0] s2_state = walk[s2_thread];
    wire [1:0] s2_outcome = s2_state[W_OUTCOME +: 2];
    wire [55:0] s2_cur_data = s2_state[W_CUR_DATA +: 56];
    wire s2_flag = overflow_flag[s2_list];
    wire s2_armed = overflow_armed[s2_list];

    wire command = is_walk && s2_kind && (s2_operation == 2'd1 || s2_operation == 2'd2);
    wire trap_illegal = illegal || (is_done && (s2_outcome == OUTCOME_NONE || !thread_walked[s2_thread]));
    wire trap_steps = is_compare && s2_state[W_STEPS + 8];
    wire trap_operation = is_walk && s2_kind && s2_operation == 2'd3;
    wire trap = trap_illegal || trap_steps || trap_operation;
    wire [7:0] trap_cause = trap_illegal ? 8'd1 : (trap_steps ? 8'd2 : 8'd3);

    wire event_instruction = s2_valid && (trap || is_done || command);
    wire event_space;

    assign release_now = event_instruction && event_space;
    assign release_thread = s2_thread;
    assign trap_now = trap;

    // Compose the event
    reg [3:0] event_type;

    always @(*) begin
        if (trap)
            event_type = 4'd15;
        else if (command)
            event_type = s2_operation == 2'd1 ? 4'd7 : ((s2_flag && !s2_armed) ? 4'd9 : 4'd8);
        else if (s2_outcome == OUTCOME_MATCHED)
            event_type = s2_kind ? 4'd3 : 4'd1;
        else if (s2_outcome == OUTCOME_STORED)
            event_type = s2_kind ? 4'd4 : 4'd2;
        else
            event_type = s2_kind ? 4'd6 : 4'd5;
    end

    wire message_from_request = !s2_kind && (event_type == 4'd1 || event_type == 4'd2 || event_type == 4'd15);
    wire message_from_entry = event_type == 4'd3;
    wire buffer_from_request = s2_kind && (event_type == 4'd3 || event_type == 4'd4 || event_type == 4'd6 || event_type == 4'd15);
    wire buffer_from_entry = event_type == 4'd1;
    wire entry_matched = event_type == 4'd1 || event_type == 4'd3;
    wire entry_stored = event_type == 4'd2 || event_type == 4'd4;

    reg [127:0] event_word;

    always @(*) begin
        event_word = 128'd0;
        event_word[3:0] = event_type;
        event_word[13:6] = s2_list;
        if (event_type == 4'd5) begin
            event_word[47:16] = s2_handle;
            event_word[63:48] = s2_length;
            event_word[127:64] = s2_match;
        end
        else begin
            if (message_from_request) begin
                event_word[47:16] = s2_handle;
                event_word[95:80] = s2_length;
            end
            if (message_from_entry) begin
                event_word[47:16] = s2_cur_data[31:0];
                event_word[95:80] = s2_cur_data[47:32];
            end
            if (buffer_from_request) begin
                event_word[79:48] = s2_handle;
                event_word[111:96] = s2_length;
            end
            if (buffer_from_entry) begin
                event_word[79:48] = s2_cur_data[31:0];
                event_word[111:96] = s2_cur_data[47:32];
            end
            if (entry_matched)
                event_word[119:112] = s2_state[W_CUR +: 8];
            if (entry_stored)
                event_word[119:112] = s2_state[W_NEW +: 8];
            if (trap)
                event_word[127:120] = trap_cause;
        end
    end

    tmu_engine_events u_events (
        .clk(clk),
        .rst_n(rst_n),
        .push(release_now),
        .push_data(event_word),
        .space(event_space),
        .evt_valid(evt_valid),
        .evt_data(evt_data),
        .evt_ready(evt_ready)
    );

    // Register the release
    reg rel_valid_q;
    reg rel_next_q;
    reg [TW-1:0] rel_thread_q;

    always @(posedge clk) begin
        if (!rst_n)
            rel_valid_q <= 1'b0;
        else
            rel_valid_q <= release_now;
        rel_next_q <= thread_next_valid[s2_thread];
        rel_thread_q <= s2_thread;
    end

    assign rel_valid = rel_valid_q;
    assign rel_next = rel_next_q;
    assign rel_thread = rel_thread_q;

    // Pass S2 to S3
    reg s3_valid;
    reg [TW-1:0] s3_thread;
    reg [7:0] s3_pc;
    reg [7:0] s3_target;
    reg s3_walk;
    reg s3_compare;
    reg s3_unlink;
    reg s3_append;
    reg s3_list_unit;
    reg s3_jal;
    reg s3_jalr;
    reg s3_branch;
    reg s3_writes_rd;
    reg [3:0] s3_rd;
    reg [2:0] s3_function;
    reg s3_alternate;
    reg [2:0] s3_condition;
    reg [31:0] s3_operand_a;
    reg [31:0] s3_operand_b;

    // Word offsets of branches, jumps and custom targets
    wire [7:0] jump_offset = is_branch ? branch_offset : s2_instruction[29:22];

    always @(posedge clk) begin
        if (!rst_n)
            s3_valid <= 1'b0;
        else
            s3_valid <= s2_valid && !event_instruction;
        s3_thread <= s2_thread;
        s3_pc <= s2_pc;
        s3_target <= s2_pc + jump_offset;
        s3_walk <= is_walk;
        s3_compare <= is_compare;
        s3_unlink <= is_unlink;
        s3_append <= is_append;
        s3_list_unit <= is_list_unit;
        s3_jal <= is_jal;
        s3_jalr <= is_jalr;
        s3_branch <= is_branch;
        s3_writes_rd <= writes_rd && rd != 5'd0;
        s3_rd <= rd[3:0];
        s3_function <= (is_op | is_op_imm) ? funct3 : 3'd0;
        s3_alternate <= s2_instruction[30] && (is_op || (is_op_imm && funct3 == 3'd5));
        s3_condition <= funct3;
        s3_operand_a <= is_lui ? 32'd0 : (is_auipc ? {22'd0, s2_pc, 2'b00} : rs1_value);
        s3_operand_b <= (is_op | is_branch) ? rs2_value : ((is_lui | is_auipc) ? imm_u : imm_i);
    end

    // Release the thread and point it at word 0
    generate
        for (t = 0; t < THREADS; t = t + 1) begin : counter
            always @(posedge clk) begin
                if (!rst_n)
                    program_counter[t] <= 8'd0;
                else if (release_now && s2_thread == t)
                    program_counter[t] <= 8'd0;
                else if (s6_pc_write && s6_thread == t)
                    program_counter[t] <= s6_pc_next;
            end
        end
    endgenerate

    // Arm and clear in S2, while the list is still held by this thread
    wire arm_now = release_now && command && !trap && s2_operation == 2'd1;
    wire clear_now = release_now && command && !trap && s2_operation == 2'd2 && !(s2_flag && !s2_armed);

    // S3 arithmetic, branch, list addresses and write data
    wire [31:0] alu_result;
    wire alu_equal;
    wire alu_less;
    wire alu_less_unsigned;

    tmu_engine_alu u_alu (
        .function_code(s3_function),
        .alternate(s3_alternate),
        .operand_a(s3_operand_a),
        .operand_b(s3_operand_b),
        .result(alu_result),
        .equal(alu_equal),
        .less(alu_less),
        .less_unsigned(alu_less_unsigned)
    );

    reg taken;

    always @(*) begin
        case (s3_condition)
            3'd0: taken = alu_equal;
            3'd1: taken = !alu_equal;
            3'd4: taken = alu_less;
            3'd5: taken = !alu_less;
            3'd6: taken = alu_less_unsigned;
            default: taken = !alu_less_unsigned;
        endcase
    end

    wire [7:0] s3_pc_plain = (s3_jal || (s3_branch && taken)) ? s3_target : (s3_jalr ? alu_result[9:2] : s3_pc + 8'd1);
    wire [31:0] s3_result = (s3_jal || s3_jalr) ? {22'd0, s3_pc + 8'd1, 2'b00} : alu_result;

    // Thread state seen in S3
    wire s3_header = !request_kind[s3_thread];
    wire [7:0] s3_list = request_list[s3_thread];
    wire [63:0] s3_match = request_match[s3_thread];
    wire [63:0] s3_ignore = request_ignore[s3_thread];
    wire [31:0] s3_handle = request_handle[s3_thread];
    wire [15:0] s3_length = request_length[s3_thread];
    wire [WALK_W-1:0] s3_state = walk[s3_thread];
    wire [33:0] s3_head = s3_state[W_HEAD +: 34];
    wire [7:0] s3_cur = s3_state[W_CUR +: 8];
    wire [7:0] s3_prev = s3_state[W_PREV +: 8];
    wire s3_prev_valid = s3_state[W_PREV_VALID];
    wire [63:0] s3_prev_match = s3_state[W_PREV_MATCH +: 64];
    wire [47:0] s3_prev_data = s3_state[W_PREV_DATA +: 48];
    wire [7:0] s3_cur_next = s3_state[W_CUR_DATA + 48 +: 8];
    wire [7:0] s3_new = s3_state[W_NEW +: 8];
    wire [1:0] s3_phase = s3_state[W_PHASE +: 2];

    // Split the list-head word into search and append queues
    wire [16:0] search_queue = s3_header ? s3_head[16:0] : s3_head[33:17];
    wire [16:0] append_queue = s3_header ? s3_head[33:17] : s3_head[16:0];
    wire [7:0] search_head = search_queue[7:0];
    wire [7:0] search_tail = search_queue[15:8];
    wire search_valid = search_queue[16];
    wire [7:0] append_head = append_queue[7:0];
    wire [7:0] append_tail = append_queue[15:8];
    wire append_valid = append_queue[16];

    // Allocate from the append pool
    wire allocate_found;
    wire [7:0] allocate_index;

    tmu_engine_find u_find (
        .free(s3_header ? free_unexpected : free_posted),
        .found(allocate_found),
        .index(allocate_index)
    );

    wire overflow = overflow_flag[s3_list] || !allocate_found;
    wire phase_0 = s3_append && s3_phase == 2'd0;
    wire phase_1 = s3_append && s3_phase == 2'd1;
    wire phase_2 = s3_append && s3_phase == 2'd2;
    wire take = s3_valid && phase_0 && !overflow;
    wire give = s3_valid && s3_unlink;
    wire overflow_now = s3_valid && phase_0 && overflow;

    // Build the list-head word after an unlink or an append
    wire cur_is_head = s3_cur == search_head;
    wire cur_is_tail = s3_cur == search_tail;
    wire [16:0] unlinked = {search_valid && !(cur_is_head && cur_is_tail), cur_is_tail ? s3_prev : search_tail, cur_is_head ? s3_cur_next : search_head};
    wire [16:0] appended = {1'b1, s3_new, append_valid ? append_head : s3_new};
    wire [33:0] head_unlinked = s3_header ? {s3_head[33:17], unlinked} : {unlinked, s3_head[16:0]};
    wire [33:0] head_appended = s3_header ? {appended, s3_head[16:0]} : {s3_head[33:17], appended};

    // Select the entry memory access of this instruction
    wire entry_unexpected = (s3_compare || s3_unlink) ? !s3_header : s3_header;
    wire entry_enable = (s3_compare && search_valid) || (s3_unlink && s3_prev_valid) || (phase_0 && !overflow) || (phase_1 && append_valid) || phase_2;
    wire entry_write = !s3_compare && !(phase_0 && append_valid);
    wire rewrite = s3_unlink || phase_1;
    wire [7:0] entry_address = s3_compare ? s3_cur : (s3_unlink ? s3_prev : (phase_0 ? (append_valid ? append_tail : allocate_index) : (phase_1 ? append_tail : s3_new)));
    wire [7:0] entry_next = s3_unlink ? s3_cur_next : s3_new;
    wire [63:0] entry_data = rewrite ? {8'd0, entry_next, s3_prev_data} : {16'd0, s3_length, s3_handle};
    wire [63:0] entry_match = rewrite ? s3_prev_match : s3_match;
    wire match_enable = (s3_compare && s3_header && search_valid) || (phase_0 && !s3_header && !overflow);

    // S4 list memory access
    reg s4_valid;
    reg [TW-1:0] s4_thread;
    reg [7:0] s4_pc;
    reg [7:0] s4_target;
    reg [7:0] s4_pc_plain;
    reg [31:0] s4_result;
    reg s4_walk;
    reg s4_compare;
    reg s4_unlink;
    reg s4_append;
    reg s4_list_unit;
    reg s4_writes_rd;
    reg [3:0] s4_rd;
    reg s4_overflow;
    reg [7:0] s4_allocated;
    reg [33:0] s4_head;
    reg s4_entry_unexpected;

    reg head_enable;
    reg head_write;
    reg [7:0] head_address;
    reg [33:0] head_data;
    reg match_memory_enable;
    reg match_memory_write;
    reg [7:0] match_memory_address;
    reg [127:0] match_memory_data;
    reg posted_enable;
    reg posted_write;
    reg [7:0] posted_address;
    reg [63:0] posted_data;
    reg unexpected_enable;
    reg unexpected_write;
    reg [7:0] unexpected_address;
    reg [127:0] unexpected_data;

    always @(posedge clk) begin
        if (!rst_n)
            s4_valid <= 1'b0;
        else
            s4_valid <= s3_valid;
        s4_thread <= s3_thread;
        s4_pc <= s3_pc;
        s4_target <= s3_target;
        s4_pc_plain <= s3_pc_plain;
        s4_result <= s3_result;
        s4_walk <= s3_walk;
        s4_compare <= s3_compare;
        s4_unlink <= s3_unlink;
        s4_append <= s3_append;
        s4_list_unit <= s3_list_unit;
        s4_writes_rd <= s3_writes_rd;
        s4_rd <= s3_rd;
        s4_overflow <= overflow;
        s4_allocated <= allocate_index;
        s4_head <= s3_unlink ? head_unlinked : head_appended;
        s4_entry_unexpected <= entry_unexpected;
    end

    // Drive the list memories, with clearing first after reset
    always @(posedge clk) begin
        if (!rst_n) begin
            head_enable <= 1'b0;
            match_memory_enable <= 1'b0;
            posted_enable <= 1'b0;
            unexpected_enable <= 1'b0;
        end
        else begin
            head_enable <= !clear_done || (s3_valid && (s3_walk || s3_unlink || phase_1));
            match_memory_enable <= s3_valid && match_enable;
            posted_enable <= s3_valid && entry_enable && !entry_unexpected;
            unexpected_enable <= s3_valid && entry_enable && entry_unexpected;
        end
        head_write <= !clear_done || s3_unlink || phase_1;
        head_address <= clear_done ? s3_list : clear_count[7:0];
        head_data <= !clear_done ? 34'd0 : (s3_unlink ? head_unlinked : head_appended);
        match_memory_write <= s3_append;
        match_memory_address <= s3_compare ? s3_cur : allocate_index;
        match_memory_data <= {s3_ignore, s3_match};
        posted_write <= entry_write;
        posted_address <= entry_address;
        posted_data <= entry_data;
        unexpected_write <= entry_write;
        unexpected_address <= entry_address;
        unexpected_data <= {entry_data, entry_match};
    end

    wire [33:0] head_read;
    wire [127:0] match_read;
    wire [63:0] posted_read;
    wire [127:0] unexpected_read;

    tmu_sram_256x34 u_heads (
        .clk(clk),
        .enable(head_enable),
        .write(head_write),
        .address(head_address),
        .write_data(head_data),
        .read_data(head_read)
    );

    tmu_sram_256x128 u_posted_match (
        .clk(clk),
        .enable(match_memory_enable),
        .write(match_memory_write),
        .address(match_memory_address),
        .write_data(match_memory_data),
        .read_data(match_read)
    );

    tmu_sram_256x64 u_posted_data (
        .clk(clk),
        .enable(posted_enable),
        .write(posted_write),
        .address(posted_address),
        .write_data(posted_data),
        .read_data(posted_read)
    );

    tmu_sram_256x128 u_unexpected (
        .clk(clk),
        .enable(unexpected_enable),
        .write(unexpected_write),
        .address(unexpected_address),
        .write_data(unexpected_data),
        .read_data(unexpected_read)
    );

    // Take and give pool entries, set and clear overflow flags

    always @(posedge clk) begin
        if (!rst_n) begin
            free_posted <= {256{1'b1}};
            free_unexpected <= {256{1'b1}};
            overflow_flag <= 256'd0;
            overflow_armed <= 256'd0;
        end
        else begin
            if (take && s3_header)
                free_unexpected[allocate_index] <= 1'b0;
            if (take && !s3_header)
                free_posted[allocate_index] <= 1'b0;
            if (give && s3_header)
                free_posted[s3_cur] <= 1'b1;
            if (give && !s3_header)
                free_unexpected[s3_cur] <= 1'b1;
            if (overflow_now) begin
                overflow_flag[s3_list] <= 1'b1;
                overflow_armed[s3_list] <= 1'b0;
            end
            if (arm_now && s2_flag)
                overflow_armed[s2_list] <= 1'b1;
            if (clear_now) begin
                overflow_flag[s2_list] <= 1'b0;
                overflow_armed[s2_list] <= 1'b0;
            end
        end
    end

    // S5 memory data and masked compare
    reg s5_valid;
    reg [TW-1:0] s5_thread;
    reg [7:0] s5_pc;
    reg [7:0] s5_target;
    reg [7:0] s5_pc_plain;
    reg [31:0] s5_result;
    reg s5_walk;
    reg s5_compare;
    reg s5_unlink;
    reg s5_append;
    reg s5_list_unit;
    reg s5_writes_rd;
    reg [3:0] s5_rd;
    reg s5_overflow;
    reg [7:0] s5_allocated;
    reg [33:0] s5_head;
    reg s5_entry_unexpected;

    always @(posedge clk) begin
        if (!rst_n)
            s5_valid <= 1'b0;
        else
            s5_valid <= s4_valid;
        s5_thread <= s4_thread;
        s5_pc <= s4_pc;
        s5_target <= s4_target;
        s5_pc_plain <= s4_pc_plain;
        s5_result <= s4_result;
        s5_walk <= s4_walk;
        s5_compare <= s4_compare;
        s5_unlink <= s4_unlink;
        s5_append <= s4_append;
        s5_list_unit <= s4_list_unit;
        s5_writes_rd <= s4_writes_rd;
        s5_rd <= s4_rd;
        s5_overflow <= s4_overflow;
        s5_allocated <= s4_allocated;
        s5_head <= s4_head;
        s5_entry_unexpected <= s4_entry_unexpected;
    end

    // A header compares with the entry's ignore mask, a posting with its own
    wire s5_header = !request_kind[s5_thread];
    wire [63:0] entry_bits = s5_header ? match_read[63:0] : unexpected_read[63:0];
    wire [63:0] ignore_bits = s5_header ? match_read[127:64] : request_ignore[s5_thread];
    wire hit = ((request_match[s5_thread] ^ entry_bits) & ~ignore_bits) == 64'd0;

    // S6 result select, walk state and program counter
    reg s6_valid;
    reg [7:0] s6_pc;
    reg [7:0] s6_target;
    reg [7:0] s6_pc_plain;
    reg [31:0] s6_result;
    reg s6_walk;
    reg s6_compare;
    reg s6_unlink;
    reg s6_append;
    reg s6_list_unit;
    reg s6_writes_rd;
    reg [3:0] s6_rd;
    reg s6_overflow;
    reg [7:0] s6_allocated;
    reg [33:0] s6_head;
    reg s6_hit;
    reg [55:0] s6_entry_data;
    reg [63:0] s6_entry_match;

    always @(posedge clk) begin
        if (!rst_n)
            s6_valid <= 1'b0;
        else
            s6_valid <= s5_valid;
        s6_thread <= s5_thread;
        s6_pc <= s5_pc;
        s6_target <= s5_target;
        s6_pc_plain <= s5_pc_plain;
        s6_result <= s5_result;
        s6_walk <= s5_walk;
        s6_compare <= s5_compare;
        s6_unlink <= s5_unlink;
        s6_append <= s5_append;
        s6_list_unit <= s5_list_unit;
        s6_writes_rd <= s5_writes_rd;
        s6_rd <= s5_rd;
        s6_overflow <= s5_overflow;
        s6_allocated <= s5_allocated;
        s6_head <= s5_walk ? head_read : s5_head;
        s6_hit <= hit;
        s6_entry_data <= s5_entry_unexpected ? unexpected_read[119:64] : posted_read[55:0];
        s6_entry_match <= unexpected_read[63:0];
    end

    // Thread state seen in S6
    wire s6_header = !request_kind[s6_thread];
    wire [WALK_W-1:0] s6_state = walk[s6_thread];
    wire [33:0] s6_old_head = s6_state[W_HEAD +: 34];
    wire [7:0] s6_cur = s6_state[W_CUR +: 8];
    wire [8:0] s6_steps = s6_state[W_STEPS +: 9];
    wire [1:0] s6_phase = s6_state[W_PHASE +: 2];
    wire [16:0] s6_search_old = s6_header ? s6_old_head[16:0] : s6_old_head[33:17];
    wire [16:0] s6_search_new = s6_header ? s6_head[16:0] : s6_head[33:17];
    wire [16:0] s6_append_old = s6_header ? s6_old_head[33:17] : s6_old_head[16:0];

    reg [WALK_W-1:0] walk_next;

    assign walk_data = walk_next;
    assign s6_walk_write = s6_valid && s6_list_unit;
    assign s6_pc_write = s6_valid;

    always @(*) begin
        walk_next = s6_state;
        s6_pc_next = s6_pc_plain;
        if (s6_walk) begin
            walk_next[W_HEAD +: 34] = s6_head;
            walk_next[W_CUR +: 8] = s6_search_new[7:0];
            walk_next[W_PREV_VALID] = 1'b0;
            walk_next[W_STEPS +: 9] = 9'd0;
            walk_next[W_PHASE +: 2] = 2'd0;
            walk_next[W_OUTCOME +: 2] = OUTCOME_NONE;
            s6_pc_next = s6_search_new[16] ? s6_pc + 8'd1 : s6_target;
        end
        else if (s6_compare) begin
            if (!s6_search_old[16]) begin
                s6_pc_next = s6_target;
            end
            else if (s6_hit) begin
                walk_next[W_CUR_DATA +: 56] = s6_entry_data;
                walk_next[W_STEPS +: 9] = s6_steps + 9'd1;
                walk_next[W_OUTCOME +: 2] = OUTCOME_MATCHED;
                s6_pc_next = s6_pc + 8'd1;
            end
            else begin
                walk_next[W_PREV +: 8] = s6_cur;
                walk_next[W_PREV_VALID] = 1'b1;
                walk_next[W_PREV_MATCH +: 64] = s6_entry_match;
                walk_next[W_PREV_DATA +: 48] = s6_entry_data[47:0];
                walk_next[W_STEPS +: 9] = s6_steps + 9'd1;
                walk_next[W_CUR +: 8] = s6_entry_data[55:48];
                s6_pc_next = s6_cur == s6_search_old[15:8] ? s6_target : s6_pc;
            end
        end
        else if (s6_unlink) begin
            walk_next[W_HEAD +: 34] = s6_head;
            s6_pc_next = s6_pc + 8'd1;
        end
        else if (s6_append) begin
            if (s6_phase == 2'd0) begin
                if (s6_overflow) begin
                    walk_next[W_OUTCOME +: 2] = OUTCOME_OVERFLOW;
                    s6_pc_next = s6_pc + 8'd1;
                end
                else begin
                    walk_next[W_NEW +: 8] = s6_allocated;
                    walk_next[W_PREV_MATCH +: 64] = s6_entry_match;
                    walk_next[W_PREV_DATA +: 48] = s6_entry_data[47:0];
                    walk_next[W_PHASE +: 2] = 2'd1;
                    s6_pc_next = s6_pc;
                end
            end
            else if (s6_phase == 2'd1) begin
                walk_next[W_HEAD +: 34] = s6_head;
                if (s6_append_old[16]) begin
                    walk_next[W_PHASE +: 2] = 2'd2;
                    s6_pc_next = s6_pc;
                end
                else begin
                    walk_next[W_PHASE +: 2] = 2'd0;
                    walk_next[W_OUTCOME +: 2] = OUTCOME_STORED;
                    s6_pc_next = s6_pc + 8'd1;
                end
            end
            else begin
                walk_next[W_PHASE +: 2] = 2'd0;
                walk_next[W_OUTCOME +: 2] = OUTCOME_STORED;
                s6_pc_next = s6_pc + 8'd1;
            end
        end
    end

    // S7 register file write
    always @(posedge clk) begin
        if (!rst_n)
            s7_write <= 1'b0;
        else
            s7_write <= s6_valid && s6_writes_rd;
        s7_address <= {s6_thread, s6_rd[3:1]};
        s7_mask <= s6_rd[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
        s7_result <= s6_result;
    end

endmodule
