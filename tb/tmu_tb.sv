// Top-level testbench of tmu

`timescale 1ns/1ps

`include "tmu_threads.vh"

module tmu_tb;

    import tmu_model_pkg::*;

    localparam string IMAGE_DEFAULT = "fw/engine.hex";
    localparam string TRAP_IMAGE = "tb/images/tmu_trap_image.hex";
    localparam string SELFCHECK_IMAGE = "tb/images/engine_selfcheck.hex";
    localparam real RING_PERIOD_NS = 10.0;
    localparam int HANDOVER_DEPTH = 12;

    // Threads per engine, from the define that the design reads
    localparam int THREADS = `TMU_THREADS;
    localparam int ALL_THREADS = 4 * THREADS;

    // Ring addresses
    localparam bit [15:0] TOP_IDENTIFIER = 16'h0000;
    localparam bit [15:0] TOP_STATUS = 16'h0001;
    localparam bit [15:0] ENGINE_CONTROL = 16'h0100;
    localparam bit [15:0] ENGINE_STATUS = 16'h0101;
    localparam bit [15:0] ENGINE_OVERFLOW = 16'h0200;
    localparam int NODE_TOP = 0;
    localparam int NODE_EVERY_ENGINE = 7;
    localparam int RING_WRITE = 1;
    localparam int RING_READ = 2;
    localparam bit [7:0] RING_PERFORMED = 8'h01;
    localparam bit [7:0] RING_REFUSED = 8'h02;

    // Event ready modes
    localparam int READY_ON = 0;
    localparam int READY_OFF = 1;
    localparam int READY_RANDOM = 2;

    // Ring frame in flight
    class tmu_frame;
        bit [7:0] bytes[12];
        bit [7:0] reply[12];
        longint sample_cycle;
        int latency;
        bit done;
        bit dropped;
        int gap;

        function new();
            foreach (reply[index])
                reply[index] = 0;
            sample_cycle = 0;
            latency = 0;
            done = 0;
            dropped = 0;
            gap = 1;
        endfunction

        function bit [31:0] read_data();
            return {reply[10], reply[9], reply[8], reply[7]};
        endfunction
    endclass

    real period_ns = 1.0667;
    string test_name = "workload";
    string image_path = IMAGE_DEFAULT;
    int unsigned seed = 1;
    longint watchdog_ns = 400000;

    logic clk = 0;
    logic ring_clk = 0;
    logic rst_n = 0;
    logic ring_rst_n = 0;
    logic hdr_valid = 0;
    logic [127:0] hdr_data = 0;
    wire hdr_ready;
    logic post_valid = 0;
    logic [127:0] post_data = 0;
    wire post_ready;
    wire evt_valid;
    wire [127:0] evt_data;
    logic evt_ready = 0;
    logic ring_in_valid = 0;
    logic [7:0] ring_in_data = 0;
    wire ring_out_valid;
    wire [7:0] ring_out_data;
    logic scan_en = 0;
    logic [4:0] scan_in = 0;
    wire [4:0] scan_out;

    tmu dut (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .hdr_valid(hdr_valid),
        .hdr_data(hdr_data),
        .hdr_ready(hdr_ready),
        .post_valid(post_valid),
        .post_data(post_data),
        .post_ready(post_ready),
        .evt_valid(evt_valid),
        .evt_data(evt_data),
        .evt_ready(evt_ready),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    tmu_model model = new();
    tmu_random random = new(1);
    tmu_random ready_random = new(2);
    longint cycle = 0;
    longint ring_cycle = 0;
    int next_id = 1;
    bit live = 0;
    bit use_junk = 0;

    // Header driver state
    tmu_request header_queue[$];
    tmu_request header_current;
    bit header_busy = 0;
    longint header_cycles[$];
    realtime header_times[$];
    int header_stall_run = 0;
    int header_stall_max = 0;

    // Posting driver state
    tmu_request posting_queue[$];
    tmu_request posting_current;
    tmu_request posting_pending;
    bit posting_busy = 0;
    int posting_beat = 0;
    int posting_gap = 0;
    int lone_second_count = 0;
    int double_first_count = 0;

    // Event port state
    int ready_mode = READY_OFF;
    int ready_percent = 100;
    bit event_hold = 0;
    logic [127:0] event_held = 0;
    bit event_quiet = 0;
    longint quiet_mark = 0;

    // Core reset watcher
    int core_reset_state = 0;
    int core_reset_count = 0;
    longint release_cycle = 0;
    longint ready_rise_delay = 0;

    // Ring state
    tmu_frame ring_queue[$];
    tmu_frame ring_flight[$];
    tmu_frame ring_current;
    bit ring_sending = 0;
    int ring_index = 0;
    int ring_gap = 0;
    bit ring_release_pending = 0;
    bit [7:0] ring_received[$];
    bit [31:0] image_words[256];
    int image_length = 0;
    longint ring_received_start = 0;
    int ring_frames_checked = 0;

    // Report a failure and stop after too many
    function automatic void bench_fail(string message);
        model.fail(message);
        if (model.errors > model.error_limit) begin
            $display("BENCH FAIL: stopped after %0d errors", model.errors);
            $finish;
        end
    endfunction

    task automatic stop_with_failure(string message);
        bench_fail(message);
        $display("BENCH FAIL: %0d errors", model.errors);
        $finish;
    endtask

    // Generate the clocks
    // The core clock can be held low between two cycles, so that a new period starts at a chosen point of ring_clk.
    bit clk_hold = 0;
    bit clk_held = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
            if (clk_hold && !clk) begin
                clk_held = 1;
                wait (!clk_hold);
                clk_held = 0;
                clk = 1;
            end
        end
    end

    initial begin
        #3.3;
        forever begin
            #(RING_PERIOD_NS / 2.0);
            ring_clk = ~ring_clk;
        end
    end

    // Stop a run that hangs
    initial begin
        void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
        #(watchdog_ns * 1.0);
        stop_with_failure($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
    end

    // Core clock processes, in a fixed order
    always @(posedge clk) begin
        cycle = cycle + 1;
        model.cycle = cycle;
        check_outputs();
        watch_events();
        watch_core_reset();
        drive_headers();
        drive_postings();
        drive_event_ready();
    end

    task automatic check_outputs();
        if (live && $isunknown({hdr_ready, post_ready, evt_valid}))
            bench_fail($sformatf("unknown value on hdr_ready %b, post_ready %b or evt_valid %b", hdr_ready, post_ready, evt_valid));
        else if (live && evt_valid === 1'b1 && $isunknown(evt_data))
            bench_fail("unknown bits in evt_data");
    endtask

    task automatic watch_events();
        bit transfer;
        transfer = evt_valid === 1'b1 && evt_ready === 1'b1;
        if (transfer) begin
            if (event_quiet)
                bench_fail($sformatf("event after core reset before any request: %h", evt_data));
            model.check_event(evt_data);
            if (model.errors > model.error_limit) begin
                $display("BENCH FAIL: stopped after %0d errors", model.errors);
                $finish;
            end
        end

        // Hold rule of the event port
        if (live && event_hold && core_reset_state == 0 && !event_quiet && (evt_valid !== 1'b1 || evt_data !== event_held))
            bench_fail("event port dropped or changed an event before its transfer");
        event_hold = evt_valid === 1'b1 && evt_ready !== 1'b1;
        event_held = evt_data;

        // Quiet event port after a core reset
        if (event_quiet) begin
            if (evt_valid !== 1'b0)
                bench_fail("evt_valid is not low after the core reset");
            if (model.accepted_count > quiet_mark)
                event_quiet = 0;
        end
    endtask

    task automatic watch_core_reset();
        bit ready_low;
        case (core_reset_state)
            // Expect ready low from the fourth clk edge after rst_n falls
            // The two-flop synchronizer and the ready register put the fall at the third edge, and the logic enters reset one cycle later, so the fourth sample is also the first reset cycle, with evt_valid low.
            1: begin
                core_reset_count++;
                ready_low = hdr_ready === 1'b0 && post_ready === 1'b0;
                if (core_reset_count == 4 && !ready_low)
                    bench_fail($sformatf("hdr_ready %b post_ready %b at the fourth clk edge after rst_n fell", hdr_ready, post_ready));
                if (core_reset_count == 4 && evt_valid !== 1'b0)
                    bench_fail("evt_valid high in the first cycle of the core logic's reset");
                if (ready_low && core_reset_count >= 4)
                    $display("core reset: ready low %0d cycles after rst_n", core_reset_count);
                else if (core_reset_count > 8)
                    bench_fail("ready did not fall within 8 cycles of rst_n");
                if ((ready_low && core_reset_count >= 4) || core_reset_count > 8) begin
                    model.core_reset();
                    posting_pending = null;
                    event_quiet = 1;
                    quiet_mark = model.accepted_count;
                    core_reset_state = 3;
                end
            end
            3: begin
                if (rst_n === 1'b0) begin
                    if (hdr_ready !== 1'b0 || post_ready !== 1'b0)
                        bench_fail("ready rose while rst_n was low");
                end else begin
                    if (release_cycle == 0)
                        release_cycle = cycle;
                    if (hdr_ready === 1'b1 || post_ready === 1'b1) begin
                        ready_rise_delay = cycle - release_cycle;
                        $display("core reset: ready rose %0d cycles after rst_n was released", ready_rise_delay);
                        if (ready_rise_delay < 200)
                            bench_fail($sformatf("ready rose %0d cycles after the core reset, before the lists can be cleared", ready_rise_delay));
                        core_reset_state = 0;
                    end
                end
            end
            default: ;
        endcase
    endtask

    function automatic bit may_send(tmu_request request);
        bit allowed;
        allowed = request.not_before <= cycle;
        if (request.after != null)
            allowed = allowed && request.after.accepted && cycle >= request.after.accept_cycle + longint'(request.after_cycles);
        return allowed;
    endfunction

    task automatic drive_headers();
        if (hdr_valid === 1'b1 && hdr_ready === 1'b1) begin
            model.accept(header_current);
            header_cycles.push_back(cycle);
            header_times.push_back($realtime);
            header_busy = 0;
        end
        if (hdr_valid === 1'b1 && hdr_ready !== 1'b1) begin
            header_stall_run++;
            if (header_stall_run > header_stall_max)
                header_stall_max = header_stall_run;
        end else
            header_stall_run = 0;
        if (!header_busy && header_queue.size() > 0 && may_send(header_queue[0])) begin
            header_current = header_queue.pop_front();
            header_busy = 1;
        end
        hdr_valid <= header_busy;
        if (header_busy)
            hdr_data <= header_current.header_beat();
    endtask

    task automatic drive_postings();
        if (post_valid === 1'b1 && post_ready === 1'b1) begin
            if (posting_beat == 0) begin
                if (posting_pending != null)
                    double_first_count++;
                posting_pending = posting_current;
                posting_current.accept_cycle = cycle;
                if (posting_current.shape == SHAPE_FIRST_ONLY)
                    posting_busy = 0;
                else begin
                    posting_beat = 1;
                    posting_gap = posting_current.beat_gap;
                end
            end else begin
                if (posting_pending != null)
                    model.accept(posting_pending);
                else
                    lone_second_count++;
                posting_pending = null;
                posting_busy = 0;
            end
        end
        if (!posting_busy && posting_queue.size() > 0 && may_send(posting_queue[0])) begin
            posting_current = posting_queue.pop_front();
            posting_busy = 1;
            posting_beat = posting_current.shape == SHAPE_SECOND_ONLY ? 1 : 0;
            posting_gap = 0;
        end
        if (posting_busy && posting_gap > 0) begin
            posting_gap--;
            post_valid <= 0;
        end else begin
            post_valid <= posting_busy;
            if (posting_busy)
                post_data <= posting_beat == 0 ? posting_current.first_beat() : posting_current.second_beat();
        end
    endtask

    task automatic drive_event_ready();
        bit draw;
        draw = ready_random.chance(ready_percent);
        if (ready_mode == READY_RANDOM)
            evt_ready <= draw;
        else
            evt_ready <= ready_mode == READY_ON;
    endtask

    // Ring processes, in a fixed order
    always @(posedge ring_clk) begin
        ring_cycle = ring_cycle + 1;
        watch_ring();
        drive_ring();
    end

    task automatic watch_ring();
        if (ring_rst_n !== 1'b1)
            ring_received.delete();
        else begin
            if (live && $isunknown(ring_out_valid))
                bench_fail("unknown value on ring_out_valid");
            if (ring_out_valid === 1'b1) begin
                if (ring_received.size() == 0)
                    ring_received_start = ring_cycle;
                ring_received.push_back(ring_out_data);
                if (ring_received.size() == 12)
                    finish_frame();
            end else if (ring_received.size() > 0) begin
                bench_fail($sformatf("ring frame of %0d bytes", ring_received.size()));
                ring_received.delete();
            end
        end
    endtask

    task automatic finish_frame();
        tmu_frame frame;
        if (ring_flight.size() == 0)
            bench_fail("ring frame out with none in flight");
        else begin
            frame = ring_flight.pop_front();
            for (int index = 0; index < 12; index++)
                frame.reply[index] = ring_received[index];
            for (int index = 0; index < 7; index++)
                if (frame.reply[index] !== frame.bytes[index])
                    bench_fail($sformatf("ring frame byte %0d changed from %h to %h", index, frame.bytes[index], frame.reply[index]));
            frame.latency = int'(ring_received_start - frame.sample_cycle);
            if (frame.latency != 6)
                bench_fail($sformatf("ring latency %0d cycles", frame.latency));
            frame.done = 1;
            ring_frames_checked++;
        end
        ring_received.delete();
    endtask

    task automatic drive_ring();
        bit in_reset;
        in_reset = 0;

        // Release the ring reset and keep the ring idle for the 4 cycles that the reset takes to end
        if (ring_release_pending) begin
            ring_rst_n <= 1;
            ring_release_pending = 0;
            ring_gap = 4;
        end else if (ring_rst_n !== 1'b1) begin
            in_reset = 1;
            ring_in_valid <= 0;
            if (ring_sending)
                ring_current.dropped = 1;
            ring_sending = 0;
            foreach (ring_flight[index])
                ring_flight[index].dropped = 1;
            ring_flight.delete();
        end

        if (!in_reset) begin
            if (!ring_sending && ring_gap == 0 && ring_queue.size() > 0) begin
                ring_current = ring_queue.pop_front();
                ring_current.sample_cycle = ring_cycle + 1;
                ring_index = 0;
                ring_sending = 1;
                ring_flight.push_back(ring_current);
            end
            if (ring_sending) begin
                ring_in_valid <= 1;
                ring_in_data <= ring_current.bytes[ring_index];
                ring_index++;
                if (ring_index == 12) begin
                    ring_sending = 0;
                    ring_gap = ring_current.gap;
                end
            end else begin
                ring_in_valid <= 0;
                ring_in_data <= 0;
                if (ring_gap > 0)
                    ring_gap--;
            end
        end
    endtask

    // Ring access tasks
    function automatic tmu_frame new_frame(int node, int command, bit [15:0] address, bit [31:0] data);
        tmu_frame frame;
        frame = new();
        frame.bytes[0] = {1'b0, command[1:0], 2'b00, node[2:0]};
        frame.bytes[1] = address[15:8];
        frame.bytes[2] = address[7:0];
        frame.bytes[3] = data[7:0];
        frame.bytes[4] = data[15:8];
        frame.bytes[5] = data[23:16];
        frame.bytes[6] = data[31:24];
        for (int index = 7; index < 12; index++)
            frame.bytes[index] = 0;
        return frame;
    endfunction

    task automatic wait_frame(tmu_frame frame, string what = "ring frame", bit fatal = 1);
        int waited;
        int limit;
        waited = 0;
        limit = 100 + 13 * (ring_queue.size() + ring_flight.size());
        while (!frame.done && !frame.dropped && waited <= limit) begin
            @(negedge ring_clk);
            waited++;
        end
        if (!frame.done && !frame.dropped) begin
            if (fatal)
                stop_with_failure($sformatf("%s never came back", what));
            bench_fail($sformatf("%s never came back", what));
            frame.dropped = 1;
            foreach (ring_flight[index])
                if (ring_flight[index] == frame)
                    ring_flight.delete(index);
        end
    endtask

    task automatic ring_access(int node, int command, bit [15:0] address, bit [31:0] data,
                               output bit [31:0] read_data, output bit [7:0] status);
        tmu_frame frame;
        frame = new_frame(node, command, address, data);
        ring_queue.push_back(frame);
        wait_frame(frame);
        read_data = frame.read_data();
        status = frame.reply[11];
    endtask

    task automatic ring_write(int node, bit [15:0] address, bit [31:0] data, bit [7:0] expected_status);
        bit [31:0] read_data;
        bit [7:0] status;
        ring_access(node, RING_WRITE, address, data, read_data, status);
        if (status != expected_status)
            bench_fail($sformatf("ring write node %0d address %h: status %h, expected %h", node, address, status, expected_status));
    endtask

    task automatic ring_read(int node, bit [15:0] address, output bit [31:0] data, input bit [7:0] expected_status);
        bit [7:0] status;
        ring_access(node, RING_READ, address, 0, data, status);
        if (status != expected_status)
            bench_fail($sformatf("ring read node %0d address %h: status %h, expected %h", node, address, status, expected_status));
    endtask

    // Read core-clock registers of one engine in frames one idle cycle apart
    task automatic back_to_back_reads(int engine);
        tmu_frame frames[$];
        bit [15:0] addresses[$];
        bit [9:0] list;
        bit [31:0] expected;
        addresses.push_back(ENGINE_STATUS);
        addresses.push_back(16'h0000);
        for (int index = 0; index < 3; index++)
            addresses.push_back(ENGINE_OVERFLOW + 16'(random.below(256)));
        addresses.push_back(16'(image_length - 1));
        addresses.push_back(ENGINE_STATUS);
        foreach (addresses[index]) begin
            frames.push_back(new_frame(engine + 1, RING_READ, addresses[index], 0));
            ring_queue.push_back(frames[index]);
        end
        wait_frame(frames[frames.size() - 1]);
        foreach (frames[index]) begin
            if (addresses[index] == ENGINE_STATUS)
                expected = 32'h2;
            else if (addresses[index][15:8] == 8'h00)
                expected = image_words[addresses[index][7:0]];
            else begin
                // The armed bit is only defined while the flag is set
                list = {addresses[index][7:0], 2'(engine)};
                expected = {30'd0, model.flag[list] ? model.armed[list] : frames[index].reply[7][1], model.flag[list]};
            end
            if (frames[index].reply[11] != RING_PERFORMED || frames[index].read_data() != expected)
                bench_fail($sformatf("engine %0d back-to-back read of %h: data %h status %h, expected %h",
                                     engine, addresses[index], frames[index].read_data(), frames[index].reply[11], expected));
        end
    endtask

    // Load an engine image over the ring and read some of it back
    task automatic load_image(string path);
        bit [31:0] image_low[256];
        bit [31:0] image_high[256];
        int length;
        tmu_frame frames[$];
        bit [31:0] data;
        int address;
        for (int index = 0; index < 256; index++) begin
            image_low[index] = 0;
            image_high[index] = 32'hFFFF_FFFF;
        end
        $readmemh(path, image_low);
        $readmemh(path, image_high);
        length = 0;
        for (int index = 0; index < 256; index++)
            if (image_low[index] == image_high[index])
                length = index + 1;
        if (length == 0)
            stop_with_failure($sformatf("no words read from %s", path));
        $display("loading %0d words of %s", length, path);
        image_words = image_low;
        image_length = length;

        // Write every engine at once
        for (int index = 0; index < length; index++) begin
            frames.push_back(new_frame(NODE_EVERY_ENGINE, RING_WRITE, 16'(index), image_low[index]));
            ring_queue.push_back(frames[index]);
        end
        wait_frame(frames[length - 1]);
        foreach (frames[index])
            if (!frames[index].done || frames[index].reply[11] != RING_PERFORMED)
                bench_fail($sformatf("image word %0d: ring status %h", index, frames[index].reply[11]));

        // Read back the first, the last and a random word of each engine
        for (int engine = 0; engine < 4; engine++)
            for (int pick = 0; pick < 3; pick++) begin
                address = random.below(length);
                if (pick < 2)
                    address = pick == 0 ? 0 : length - 1;
                ring_read(engine + 1, 16'(address), data, RING_PERFORMED);
                if (data != image_low[address])
                    bench_fail($sformatf("engine %0d word %0d reads %h, loaded %h", engine, address, data, image_low[address]));
            end
    endtask

    // Wait for the top status to show every engine running
    task automatic wait_running(bit idle = 0);
        bit [31:0] data;
        int tries;
        tries = 0;
        do begin
            ring_read(NODE_TOP, TOP_STATUS, data, RING_PERFORMED);
            if (++tries > 100)
                stop_with_failure($sformatf("engines not running, top status %h", data));
        end while (data[3:0] != 4'hF);
        repeat (4)
            @(negedge clk);
        if (idle && (hdr_ready !== 1'b1 || post_ready !== 1'b1))
            bench_fail("request ports not ready with every engine running and no traffic");
    endtask

    task automatic set_halt(bit halt);
        ring_write(NODE_EVERY_ENGINE, ENGINE_CONTROL, {31'b0, halt}, RING_PERFORMED);
    endtask

    task automatic wait_halted(int engine);
        bit [31:0] data;
        int tries;
        tries = 0;
        do begin
            ring_read(engine + 1, ENGINE_STATUS, data, RING_PERFORMED);
            if (++tries > 200)
                stop_with_failure($sformatf("engine %0d never halted, status %h", engine, data));
        end while (data[0] != 1'b1);
    endtask

    // Request construction
    function automatic tmu_request new_header(bit [9:0] list, bit [63:0] match);
        tmu_request request;
        request = new();
        request.id = next_id++;
        request.is_header = 1;
        request.list = list;
        request.match = match;
        request.handle = {4'h1, 28'(request.id)};
        request.length = 16'(random.next());
        if (use_junk)
            request.junk_header = 6'(random.next());
        return request;
    endfunction

    function automatic tmu_request new_posting(bit [9:0] list, bit [63:0] match, bit [63:0] ignore);
        tmu_request request;
        request = new();
        request.id = next_id++;
        request.op = OP_POST;
        request.list = list;
        request.match = match;
        request.ignore = ignore;
        request.handle = {4'h2, 28'(request.id)};
        request.length = 16'(random.next());
        if (use_junk) begin
            request.junk_first = 51'(random.next());
            request.junk_second = 15'(random.next());
        end
        return request;
    endfunction

    function automatic tmu_request new_command(bit [9:0] list, int op);
        tmu_request request;
        request = new();
        request.id = next_id++;
        request.op = op;
        request.list = list;
        if (op == OP_RESERVED) begin
            request.handle = {4'h3, 28'(request.id)};
            request.length = 16'(random.next());
            request.ignore = random.next();
        end
        if (use_junk) begin
            request.junk_first = 51'(random.next());
            request.junk_second = 15'(random.next());
        end
        return request;
    endfunction

    // Queue requests in the order of their earliest send cycle
    task automatic send_header(tmu_request request, longint not_before = 0);
        int position;
        request.not_before = not_before;
        position = header_queue.size();
        while (position > 0 && header_queue[position - 1].not_before > not_before)
            position--;
        header_queue.insert(position, request);
    endtask

    task automatic send_posting(tmu_request request, longint not_before = 0);
        int position;
        request.not_before = not_before;
        position = posting_queue.size();
        while (position > 0 && posting_queue[position - 1].not_before > not_before)
            position--;
        posting_queue.insert(position, request);
    endtask

    function automatic bit [9:0] list_of_engine(int engine);
        return {8'(random.next()), engine[1:0]};
    endfunction

    task automatic wait_cycles(int count);
        repeat (count)
            @(negedge clk);
    endtask

    // Wait until both request queues are sent
    task automatic wait_sent(int limit);
        int waited;
        waited = 0;
        while (header_queue.size() > 0 || posting_queue.size() > 0 || header_busy || posting_busy) begin
            @(negedge clk);
            if (++waited > limit)
                stop_with_failure($sformatf("requests not taken after %0d cycles: %0d headers and %0d postings queued, hdr_ready %b post_ready %b",
                                            limit, header_queue.size(), posting_queue.size(), hdr_ready, post_ready));
        end
    endtask

    // Wait until every request has had its event, then watch for extra events
    task automatic drain(int limit = 40000);
        int waited;
        wait_sent(limit);
        waited = 0;
        while (model.open_count > 0) begin
            @(negedge clk);
            if (++waited > limit) begin
                model.check_drained();
                stop_with_failure($sformatf("%0d requests without an event after %0d cycles", model.open_count, limit));
            end
        end
        wait_cycles(64);
    endtask

    // Wait until every request sent so far has had its event
    task automatic settle();
        int waited;
        wait_sent(20000);
        waited = 0;
        while (model.open_count > 0) begin
            @(negedge clk);
            if (++waited > 20000)
                stop_with_failure($sformatf("%0d requests without an event after %0d cycles", model.open_count, waited));
        end
    endtask

    task automatic expect_type(tmu_request request, bit [3:0] kind, string what);
        if (!request.done)
            bench_fail($sformatf("%s: no event yet", what));
        else if (request.event_data[3:0] != kind)
            bench_fail($sformatf("%s: event type %0d, expected %0d", what, request.event_data[3:0], kind));
    endtask

    // Compare a list's overflow state register with the model
    task automatic check_list_state(bit [9:0] list, bit [1:0] expected);
        bit [31:0] data;
        ring_read(int'(list[1:0]) + 1, ENGINE_OVERFLOW + 16'(list[9:2]), data, RING_PERFORMED);
        if (data[0] != model.flag[list] || (model.flag[list] && data[1] != model.armed[list]))
            bench_fail($sformatf("list %0d overflow state %b, model flag %b armed %b", list, data[1:0], model.flag[list], model.armed[list]));
        if (data[0] != expected[0] || (expected[0] && data[1] != expected[1]))
            bench_fail($sformatf("list %0d overflow state %b, expected %b", list, data[1:0], expected));
    endtask

    // Mixed pairs of headers and postings over a set of lists
    task automatic send_pairs(bit [9:0] lists[$], int count, int spacing, int jitter, int wildcard_percent,
                              int extra_percent, int command_percent);
        longint start;
        longint at;
        bit [9:0] list;
        bit [63:0] match;
        bit [63:0] ignore;
        bit skip;
        bit side;
        start = cycle + 8;
        for (int index = 0; index < count; index++) begin
            at = start + index * spacing;
            list = lists[random.below(lists.size())];
            match = {list, 51'h0, 3'(random.below(8))};
            ignore = random.chance(wildcard_percent) ? 64'h7 : 64'h0;
            if (random.chance(command_percent)) begin
                side = random.chance(50);
                send_posting(new_command(list, side ? OP_ARM : OP_CLEAR), at + longint'(random.below(jitter)));
                continue;
            end
            skip = random.chance(extra_percent);
            side = random.chance(50);
            if (!skip || side)
                send_header(new_header(list, match), at + longint'(random.below(jitter)));
            if (!skip || !side)
                send_posting(new_posting(list, match, ignore), at + longint'(random.below(jitter)));
        end
    endtask

    function automatic void distinct_lists(ref bit [9:0] lists[$], input int per_engine);
        bit [9:0] list;
        bit taken;
        lists.delete();
        for (int engine = 0; engine < 4; engine++)
            for (int index = 0; index < per_engine; index++) begin
                do begin
                    list = list_of_engine(engine);
                    taken = 0;
                    foreach (lists[other])
                        if (lists[other] == list)
                            taken = 1;
                end while (taken);
                lists.push_back(list);
            end
    endfunction

    // Bring the block up: both resets, image, halt cleared
    task automatic start_up(string path);
        rst_n = 0;
        ring_rst_n = 0;
        repeat (6)
            @(negedge ring_clk);
        ring_rst_n = 1;
        @(negedge clk);
        #(period_ns * 0.3);
        rst_n = 1;
        wait_cycles(16);
        live = 1;
        load_image(path);
        if (hdr_ready !== 1'b0 || post_ready !== 1'b0)
            bench_fail("request ports ready while the engines are halted");
        set_halt(0);
        wait_running(1);
        ready_mode = READY_ON;
    endtask

    // Wait for a request's event
    task automatic wait_done(tmu_request request, int limit, string what);
        int waited;
        waited = 0;
        while (!request.done) begin
            @(negedge clk);
            if (++waited > limit) begin
                model.check_drained();
                stop_with_failure($sformatf("%s: no event for %s after %0d cycles", what, request.describe(), limit));
            end
        end
    endtask

    // Check that requests had their events in the order given
    task automatic expect_order(tmu_request requests[$], string what);
        for (int index = 0; index < requests.size(); index++)
            if (!requests[index].done)
                bench_fail($sformatf("%s: no event for %s", what, requests[index].describe()));
            else if (index > 0 && requests[index - 1].done && requests[index].event_cycle <= requests[index - 1].event_cycle)
                bench_fail($sformatf("%s: %s left at cycle %0d, before %s at %0d", what, requests[index].describe(),
                                     requests[index].event_cycle, requests[index - 1].describe(), requests[index - 1].event_cycle));
    endtask

    // Four engines release in one cycle while a header for each held list arrives
    task automatic simultaneous_releases();
        bit [9:0] lists[$];
        tmu_request requests[$];
        tmu_request order[$];
        longint start;
        longint earliest;
        longint latest;
        int slot;
        int together;
        int trials;
        distinct_lists(lists, 21);
        together = 0;
        trials = 0;
        $display("mixed: four engines releasing together, second headers swept over the release");
        for (int phase = 0; phase < 8; phase++) begin
            // Three receives on each list, in the order of the headers that take them
            for (int index = 0; index < 3; index++)
                for (int offset = 0; offset < 21; offset++)
                    for (int engine = 0; engine < 4; engine++) begin
                        slot = engine * 21 + offset;
                        send_posting(new_posting(lists[slot], {16'h5EC0, 6'(phase), lists[slot], 32'(index)}, 0));
                    end
            drain();

            // One list per engine, second and third headers at the offset
            // The rotation has eight slots at every thread count up to eight, so the phases stay at eight.
            for (int offset = 0; offset < 21; offset++) begin
                while (cycle % 8 != phase)
                    @(negedge clk);
                start = cycle + 2;
                requests.delete();
                for (int round = 0; round < 3; round++)
                    for (int engine = 0; engine < 4; engine++) begin
                        slot = engine * 21 + offset;
                        requests.push_back(new_header(lists[slot], {16'h5EC0, 6'(phase), lists[slot], 32'(round)}));
                        send_header(requests[requests.size() - 1], round == 0 ? start : start + 32 + offset);
                    end
                foreach (requests[index])
                    wait_done(requests[index], 2000, "simultaneous releases");
                for (int engine = 0; engine < 4; engine++) begin
                    order.delete();
                    for (int round = 0; round < 3; round++)
                        order.push_back(requests[round * 4 + engine]);
                    expect_order(order, "simultaneous releases");
                    foreach (order[index])
                        expect_type(order[index], EVENT_HEADER_MATCHED, "header in the simultaneous releases");
                end
                earliest = requests[0].event_cycle;
                latest = requests[0].event_cycle;
                for (int engine = 1; engine < 4; engine++) begin
                    if (requests[engine].event_cycle < earliest)
                        earliest = requests[engine].event_cycle;
                    if (requests[engine].event_cycle > latest)
                        latest = requests[engine].event_cycle;
                end
                if (latest - earliest <= 3)
                    together++;
                trials++;
            end
        end
        $display("mixed: %0d of %0d trials had the four first events on consecutive cycles", together, trials);
    endtask

    // Every thread busy with a header, next headers loaded, postings and a header waiting behind
    task automatic refill_case();
        bit [9:0] lists[$];
        tmu_request running[ALL_THREADS];
        tmu_request next[ALL_THREADS];
        tmu_request first_posting[ALL_THREADS];
        tmu_request second_posting[ALL_THREADS];
        tmu_request waiting[ALL_THREADS];
        tmu_request order[$];
        distinct_lists(lists, THREADS);
        $display("mixed: %0d threads busy, next requests loaded, postings and a header waiting on each list", ALL_THREADS);

        // Eight receives per list, so that the running headers walk
        foreach (lists[list_index])
            for (int index = 0; index < 8; index++)
                send_posting(new_posting(lists[list_index], {16'h4EF1, 6'h0, lists[list_index], 32'(index)}, 0));
        drain();

        // Running headers, then next headers
        foreach (lists[list_index]) begin
            running[list_index] = new_header(lists[list_index], {16'h4EF1, 6'h0, lists[list_index], 32'd7});
            send_header(running[list_index]);
        end
        foreach (lists[list_index]) begin
            next[list_index] = new_header(lists[list_index], {16'h4EF1, 6'h0, lists[list_index], 32'd6});
            send_header(next[list_index]);
        end

        // Postings behind them, two per list but one on the last
        foreach (lists[list_index]) begin
            first_posting[list_index] = new_posting(lists[list_index], {16'h4EF2, 6'h0, lists[list_index], 32'(list_index)}, 0);
            send_posting(first_posting[list_index]);
        end
        first_posting[0].after = next[ALL_THREADS - 1];
        first_posting[0].after_cycles = 1;
        for (int list_index = 0; list_index < ALL_THREADS - 1; list_index++) begin
            second_posting[list_index] = new_posting(lists[list_index], {16'h4EF3, 6'h0, lists[list_index], 32'(list_index)}, 0);
            send_posting(second_posting[list_index]);
        end

        // A waiting header behind the postings, matching the last of them
        foreach (lists[list_index]) begin
            waiting[list_index] = new_header(lists[list_index], {list_index < ALL_THREADS - 1 ? 16'h4EF3 : 16'h4EF2, 6'h0, lists[list_index], 32'(list_index)});
            send_header(waiting[list_index]);
        end
        waiting[0].after = second_posting[ALL_THREADS - 2];
        waiting[0].after_cycles = 2;
        drain();
        foreach (lists[list_index]) begin
            order.delete();
            order.push_back(running[list_index]);
            order.push_back(next[list_index]);
            order.push_back(first_posting[list_index]);
            if (list_index < ALL_THREADS - 1)
                order.push_back(second_posting[list_index]);
            order.push_back(waiting[list_index]);
            expect_order(order, "refill case");
            expect_type(waiting[list_index], EVENT_HEADER_MATCHED, "waiting header behind postings");
        end

        // Take the receives that are left
        foreach (lists[list_index]) begin
            for (int index = 0; index < 6; index++)
                send_header(new_header(lists[list_index], {16'h4EF1, 6'h0, lists[list_index], 32'(index)}));
            if (list_index < ALL_THREADS - 1)
                send_header(new_header(lists[list_index], {16'h4EF2, 6'h0, lists[list_index], 32'(list_index)}));
        end
        drain();
    endtask

    // Occupy threads of one engine with long walks on their own lists
    task automatic occupy_threads(bit [9:0] lists[$], int depth, int chain, bit [15:0] tag, ref tmu_request last[$]);
        tmu_request request;
        last.delete();

        // Fill the lists, posted queues for even positions and unexpected queues for odd ones
        foreach (lists[list_index])
            for (int index = 0; index < depth; index++)
                if (list_index % 2 == 0)
                    send_posting(new_posting(lists[list_index], {tag, 6'h0, lists[list_index], 32'(index)}, 0));
                else
                    send_header(new_header(lists[list_index], {tag, 6'h0, lists[list_index], 32'(index)}));
        drain();

        // Chains that match from the tail
        for (int round = 0; round < chain; round++)
            foreach (lists[list_index]) begin
                if (list_index % 2 == 0) begin
                    request = new_header(lists[list_index], {tag, 6'h0, lists[list_index], 32'(depth - 1 - round)});
                    send_header(request);
                end else begin
                    request = new_posting(lists[list_index], {tag, 6'h0, lists[list_index], 32'(depth - 1 - round)}, 0);
                    send_posting(request);
                end
                if (round == chain - 1)
                    last.push_back(request);
            end
    endtask

    // Model counterexample of the engine queue
    task automatic engine_queue_overtake();
        bit [9:0] lists[$];
        tmu_request filler[THREADS];
        tmu_request first;
        tmu_request second;
        tmu_request third;
        tmu_request other;
        tmu_request order[$];
        longint second_free;
        distinct_lists(lists, THREADS + 2);
        $display("deep: engine-queue overtake on list %0d", lists[THREADS]);

        // One walk on each thread of engine 0, the first one shortest
        for (int filler_index = 0; filler_index < THREADS; filler_index++)
            for (int index = 0; index < (filler_index == 0 ? 6 : 30); index++)
                send_posting(new_posting(lists[filler_index], {16'hF111, 6'h0, lists[filler_index], 32'(index)}, 0));
        drain();
        for (int filler_index = 0; filler_index < THREADS; filler_index++) begin
            filler[filler_index] = new_header(lists[filler_index], {16'hF111, 6'h0, lists[filler_index], filler_index == 0 ? 32'd5 : 32'd29});
            send_header(filler[filler_index]);
        end

        // H1, a request for another list and H2 go to the engine queue
        first = new_header(lists[THREADS], {16'hE0E0, 6'h0, lists[THREADS], 32'd1});
        other = new_header(lists[THREADS + 1], {16'hE0E0, 6'h0, lists[THREADS + 1], 32'd9});
        second = new_header(lists[THREADS], {16'hE0E0, 6'h0, lists[THREADS], 32'd2});
        send_header(first);
        send_header(other);
        send_header(second);

        // H3 after H1 has taken the freed thread, with H2 still queued
        wait_done(filler[0], 5000, "engine-queue overtake");
        wait_cycles(16);
        third = new_header(lists[THREADS], {16'hE0E0, 6'h0, lists[THREADS], 32'd3});
        send_header(third);
        wait_done(third, 5000, "engine-queue overtake");
        drain();
        second_free = filler[1].event_cycle;
        for (int filler_index = 2; filler_index < THREADS; filler_index++)
            if (filler[filler_index].event_cycle < second_free)
                second_free = filler[filler_index].event_cycle;
        $display("deep: first thread free at %0d, H3 accepted at %0d, second thread free at %0d, H1 H2 H3 events at %0d %0d %0d",
                 filler[0].event_cycle, third.accept_cycle, second_free, first.event_cycle, second.event_cycle, third.event_cycle);
        if (third.accept_cycle >= second_free || first.event_cycle >= second_free)
            bench_fail("engine-queue overtake: H3 did not arrive while H2 was queued");
        order.push_back(first);
        order.push_back(second);
        order.push_back(third);
        expect_order(order, "engine-queue overtake");

        // Take the receives that are left
        // The relink that follows fills engine 0's posted pool again, and these receives would overflow it.
        for (int filler_index = 0; filler_index < THREADS; filler_index++)
            for (int index = 0; index < (filler_index == 0 ? 5 : 29); index++)
                send_header(new_header(lists[filler_index], {16'hF111, 6'h0, lists[filler_index], 32'(index)}));
        drain();
    endtask

    // Engine-queue request relinked onto a wait queue that already holds two requests
    task automatic relink_onto_waits();
        bit [9:0] lists[$];
        bit [9:0] list;
        tmu_request filler[THREADS - 1];
        tmu_request held[5];
        tmu_request other;
        tmu_request order[$];
        int picks[5];
        distinct_lists(lists, THREADS + 1);
        list = lists[0];
        $display("deep: relink onto a wait queue on list %0d", list);

        // Receives for a filler on every other thread, the held list and one more list, all on engine 0
        for (int index = 0; index < 34; index++)
            send_posting(new_posting(list, {16'hAE11, 6'h0, list, 32'(index)}, 0));
        for (int filler_index = 0; filler_index < THREADS - 1; filler_index++)
            for (int index = 0; index < (filler_index == 0 ? 6 : 30); index++)
                send_posting(new_posting(lists[filler_index + 1], {16'hF222, 6'h0, lists[filler_index + 1], 32'(index)}, 0));
        send_posting(new_posting(lists[THREADS], {16'hF222, 6'h0, lists[THREADS], 32'd0}, 0));
        drain();

        // The filler walks and a long walk on the list take every thread, the first filler ends first
        for (int filler_index = 0; filler_index < THREADS - 1; filler_index++) begin
            filler[filler_index] = new_header(lists[filler_index + 1],
                                              {16'hF222, 6'h0, lists[filler_index + 1], filler_index == 0 ? 32'd5 : 32'd29});
            send_header(filler[filler_index]);
        end

        // Next request and two waiting requests on the list, then a request that must queue and one more on the list behind it
        picks = '{29, 0, 1, 2, 3};
        for (int index = 0; index < 4; index++) begin
            held[index] = new_header(list, {16'hAE11, 6'h0, list, 32'(picks[index])});
            send_header(held[index]);
        end
        other = new_header(lists[THREADS], {16'hF222, 6'h0, lists[THREADS], 32'd0});
        send_header(other);
        held[4] = new_header(list, {16'hAE11, 6'h0, list, 32'(picks[4])});
        send_header(held[4]);
        drain();
        $display("deep: first filler at %0d, other list at %0d, held list events at %0d %0d %0d %0d %0d",
                 filler[0].event_cycle, other.event_cycle, held[0].event_cycle, held[1].event_cycle,
                 held[2].event_cycle, held[3].event_cycle, held[4].event_cycle);
        if (other.event_cycle >= held[0].event_cycle)
            bench_fail("relink onto a wait queue: the long walk ended before the queued request took the first free thread");
        foreach (held[index]) begin
            order.push_back(held[index]);
            expect_type(held[index], EVENT_HEADER_MATCHED, "header relinked onto a wait queue");
        end
        expect_order(order, "relink onto a wait queue");
    endtask

    // Receives that compare one bit, and headers that differ from them in exactly that bit
    // Each engine covers all 64 bits, and its lists alternate between two complementary receive patterns, so every stored match and ignore bit is seen at 0 and at 1. Each step waits for the events of the last, because requests of the two ports are dispatched in no fixed order.
    task automatic mask_bits();
        bit [9:0] lists[$];
        bit [63:0] pattern[16];
        bit [63:0] one[16];
        tmu_request differing[16];
        tmu_request masked[16];
        tmu_request taking[16];
        distinct_lists(lists, 4);
        $display("deep: one-bit masks and one-bit differences on 16 lists");
        for (int round = 0; round < 16; round++) begin
            foreach (lists[index]) begin
                one[index] = 64'd1 << (round * 4 + index % 4);
                pattern[index] = index % 2 == 0 ? 64'hA5C3_5A3C_96E1_0FF0 : 64'h5A3C_A5C3_691E_F00F;
                send_posting(new_posting(lists[index], pattern[index], ~one[index]));
            end
            settle();
            foreach (lists[index]) begin
                differing[index] = new_header(lists[index], pattern[index] ^ one[index]);
                send_header(differing[index]);
                masked[index] = new_header(lists[index], ~pattern[index] ^ one[index]);
                send_header(masked[index]);
            end
            settle();
            foreach (lists[index]) begin
                taking[index] = new_posting(lists[index], pattern[index], one[index]);
                send_posting(taking[index]);
            end
            settle();
            foreach (lists[index]) begin
                expect_type(differing[index], EVENT_HEADER_STORED, "header one unmasked bit away from a receive");
                expect_type(masked[index], EVENT_HEADER_MATCHED, "header that differs in every masked bit");
                expect_type(taking[index], EVENT_POSTING_MATCHED, "posting one masked bit away from a stored header");
            end
        end
        drain();
    endtask

    // Model counterexample of a release that crosses a next request
    task automatic release_crossing();
        bit [9:0] lists[$];
        tmu_request last[$];
        tmu_request header;
        tmu_request posting;
        tmu_request follower;
        tmu_request other;
        tmu_request order[$];
        bit [9:0] fillers[$];
        longint latency;
        int trials;
        int crossed;
        int depth;
        int chain;
        int first_chain;
        int sent;
        int open_rounds;
        int steps;
        int base;
        distinct_lists(lists, 48);
        base = 3 * 48;

        // Every thread of engine 3 but one busy for the whole sweep
        // Even fillers fill the posted pool and odd ones the unexpected pool, which also takes the sweep's 74 stored headers. Above six threads the queues are made shallower to fit, and each chain gets as many walk steps as 14 walks down from 76 entries.
        // The waiting walks must leave the wait buffer as much room as at six threads (84 slots for 12 waiting rounds, a posting taking two), or the sweep's postings could not be placed and later headers would pass them. Above six threads a chain therefore starts shorter and is topped up between trials.
        depth = 76;
        if ((POOL_ENTRIES - 1) / (THREADS / 2) < depth)
            depth = (POOL_ENTRIES - 1) / (THREADS / 2);
        if ((POOL_ENTRIES - 2 * 37) / ((THREADS - 1) / 2) < depth)
            depth = (POOL_ENTRIES - 2 * 37) / ((THREADS - 1) / 2);
        chain = 0;
        steps = 0;
        while (steps < 14 * 76 - 13 * 14 / 2) begin
            steps += depth - chain;
            chain++;
        end
        first_chain = 2 + 84 / (THREADS / 2 + 2 * ((THREADS - 1) / 2));
        if (first_chain > chain)
            first_chain = chain;
        for (int index = 0; index < THREADS - 1; index++)
            fillers.push_back(lists[base + index]);
        $display("deep: %0d fillers on engine 3, %0d entries deep, chains of %0d walks, %0d sent at once", fillers.size(), depth, chain, first_chain);
        occupy_threads(fillers, depth, first_chain, 16'hC105, last);
        sent = first_chain;
        wait_cycles(20);

        // One trial per posting offset around the header's release
        trials = 0;
        crossed = 0;
        latency = 0;
        for (int offset = -1; offset < 36; offset++) begin
            // Top up the chains
            do begin
                open_rounds = 0;
                foreach (fillers[index])
                    if (model.list_open[fillers[index]] > open_rounds)
                        open_rounds = model.list_open[fillers[index]];
                if (sent < chain && open_rounds < first_chain) begin
                    last.delete();
                    foreach (fillers[index])
                        if (index % 2 == 0) begin
                            last.push_back(new_header(fillers[index], {16'hC105, 6'h0, fillers[index], 32'(depth - 1 - sent)}));
                            send_header(last[index]);
                        end else begin
                            last.push_back(new_posting(fillers[index], {16'hC105, 6'h0, fillers[index], 32'(depth - 1 - sent)}, 0));
                            send_posting(last[index]);
                        end
                    sent++;
                    wait_sent(2000);
                end
            end while (sent < chain && open_rounds < first_chain);

            header = new_header(lists[base + THREADS + trials], {16'hC105, 6'h1, 10'h0, 32'(trials)});
            send_header(header);
            while (!header.accepted)
                @(negedge clk);
            posting = new_posting(header.list, {16'hC105, 6'h2, 10'h0, 32'(trials)}, 0);
            follower = new_header(header.list, {16'hC105, 6'h2, 10'h0, 32'(trials)});
            other = new_header(lists[base + THREADS - 1], {16'hC105, 6'h3, 10'h0, 32'(trials)});
            if (offset < 0) begin
                // Measure the header's latency first
                wait_done(header, 3000, "release crossing");
                latency = header.event_cycle - header.accept_cycle;
                $display("deep: release crossing on engine 3, header latency %0d cycles, postings sent %0d to %0d cycles after the header",
                         latency, latency - 40, latency - 5);
                send_posting(posting);
            end else
                send_posting(posting, header.accept_cycle + latency - 40 + offset);
            follower.after = posting;
            follower.after_cycles = 2;
            other.after = posting;
            other.after_cycles = 2;
            send_header(follower);
            send_header(other);
            wait_done(other, 5000, "release crossing");
            order.delete();
            order.push_back(header);
            order.push_back(posting);
            order.push_back(follower);
            order.push_back(other);
            expect_order(order, "release crossing");
            expect_type(follower, EVENT_HEADER_MATCHED, "header behind the crossing posting");
`ifdef TMU_MONITORS
            if (offset >= 0 && tmu_monitor_pkg::list_posting_crossings[header.list] != 0)
                crossed++;
`endif
            trials++;
        end
        foreach (last[index])
            if (last[index].done)
                bench_fail("release crossing: a thread of engine 3 came free before the sweep ended");
`ifdef TMU_MONITORS
        if (tmu_monitor_pkg::dispatchers == 0)
            $display("MONITOR release_crossing_trials not bound");
        else
            $display("MONITOR release_crossing_trials %0d of %0d trials released with the posting in flight", crossed, trials - 1);
`endif
        drain(60000);
    endtask

    // A walk, a one-turn command as its next request and a header waiting behind it, on one list per thread
    // The walks end close together because each is one entry shorter for every five headers sent before it, so the header refills queue at the one read port of the wait buffer. A command takes one turn, so a refill still queued when the command ends becomes a hand-over through a wait-buffer read. The lists go to the engines in turn. By default one thread of each engine is left out (20 lists at six threads, 28 at eight), a subset that the deep run keeps within the 8-cycle limit.
    task automatic wait_buffer_handovers();
        bit [9:0] engine_lists[$];
        bit [9:0] lists[$];
        tmu_request running[$];
        tmu_request command[$];
        tmu_request waiting[$];
        tmu_request order[$];
        int used;
        int walk[$];
        used = 4 * (THREADS - 1);
        void'($value$plusargs("handover_lists=%d", used));
        if (used < 1 || used > ALL_THREADS)
            stop_with_failure($sformatf("handovers: %0d lists, but only 1 to %0d threads", used, ALL_THREADS));
        distinct_lists(engine_lists, THREADS);
        for (int index = 0; index < used; index++) begin
            lists.push_back(engine_lists[(index % 4) * THREADS + index / 4]);
            walk.push_back(HANDOVER_DEPTH - index / 5);
        end
        $display("handovers: walk, command and waiting header on %0d lists, one per thread", used);

        // Receives for the walks and one for each waiting header
        foreach (lists[index])
            for (int entry = 0; entry <= HANDOVER_DEPTH; entry++)
                send_posting(new_posting(lists[index], {16'hAB0F, 6'h0, lists[index], 32'(entry)}, 0));
        drain();

        // Walks, then a clear and a waiting header on each list
        foreach (lists[index]) begin
            running.push_back(new_header(lists[index], {16'hAB0F, 6'h0, lists[index], 32'(walk[index])}));
            send_header(running[index]);
        end
        foreach (lists[index]) begin
            command.push_back(new_command(lists[index], OP_CLEAR));
            command[index].after = running[index];
            command[index].after_cycles = 1;
            send_posting(command[index]);
        end
        foreach (lists[index]) begin
            waiting.push_back(new_header(lists[index], {16'hAB0F, 6'h0, lists[index], 32'd0}));
            waiting[index].after = command[index];
            waiting[index].after_cycles = 2;
            send_header(waiting[index]);
        end
        drain();
        foreach (lists[index]) begin
            order.delete();
            order.push_back(running[index]);
            order.push_back(command[index]);
            order.push_back(waiting[index]);
            expect_order(order, "hand-overs through the wait buffer");
            expect_type(running[index], EVENT_HEADER_MATCHED, "walk before a command");
            expect_type(command[index], EVENT_CLEARED, "command between a walk and a waiting header");
            expect_type(waiting[index], EVENT_HEADER_MATCHED, "header waiting behind a command");
        end

        // Take the receives that are left
        foreach (lists[index])
            for (int entry = 1; entry <= HANDOVER_DEPTH; entry++)
                if (entry != walk[index])
                    send_header(new_header(lists[index], {16'hAB0F, 6'h0, lists[index], 32'(entry)}));
        drain();
    endtask

    // Walks on every thread that end in one rotation, each with a clear and a waiting header behind it
    // The case relies on the thread order of the round-robin pick from reset, and on its requests spaced so that the thread after the last one picked is always free.
    // It measures the rotation from the ports first, then sizes each walk from the cycle and thread at which it starts.
    task automatic test_handover_aligned();
        localparam int SLOTS = THREADS > 8 ? THREADS : 8;
        localparam int FIRST_THREAD = THREADS > 8 ? 8 : 0;
        localparam int DEPTH = 18;
        bit [9:0] pool[$];
        bit [9:0] probe_lists[4][SLOTS];
        bit [9:0] lists[$];
        tmu_request probe[4][SLOTS];
        tmu_request running[$];
        tmu_request command[$];
        tmu_request waiting[$];
        tmu_request order[$];
        longint planned[4][SLOTS];
        longint base;
        longint delay;
        longint latency;
        longint fastest[4];
        longint first_event;
        longint last_event;
        int picked[4];
        int phase[4];
        int rotation[$];
        int walk[$];
        int thread;
        int earliest;
        int shortest;
        int engine;
        int handovers_before;
        bit seen[SLOTS];
        distinct_lists(pool, SLOTS + THREADS);
        for (engine = 0; engine < 4; engine++) begin
            picked[engine] = 0;
            for (int index = 0; index < SLOTS; index++)
                probe_lists[engine][index] = pool[engine * (SLOTS + THREADS) + index];
        end
        for (int index = 0; index < ALL_THREADS; index++)
            lists.push_back(pool[(index % 4) * (SLOTS + THREADS) + SLOTS + index / 4]);

        // Measure the rotation of each engine from one stored header per thread and start phase
        $display("handover_aligned: measuring the rotation of each engine with %0d stored headers", 4 * SLOTS);
        base = cycle + 16;
        for (int index = 0; index < SLOTS; index++)
            for (engine = 0; engine < 4; engine++) begin
                thread = (FIRST_THREAD + picked[engine]) % THREADS;
                planned[engine][index] = base + longint'((4 * index + engine) * 2 * SLOTS)
                                         + longint'(((thread - index - int'(base % SLOTS)) % SLOTS + SLOTS) % SLOTS);
                probe[engine][index] = new_header(probe_lists[engine][index], {16'hA11E, 6'h1, probe_lists[engine][index], 32'(index)});
                send_header(probe[engine][index], planned[engine][index]);
                picked[engine]++;
            end
        drain();
        delay = probe[0][0].accept_cycle - planned[0][0];
        for (engine = 0; engine < 4; engine++) begin
            fastest[engine] = 0;
            foreach (seen[index])
                seen[index] = 0;
            for (int index = 0; index < SLOTS; index++) begin
                expect_type(probe[engine][index], EVENT_HEADER_STORED, "header that measures the rotation");
                if (probe[engine][index].accept_cycle - planned[engine][index] != delay)
                    bench_fail($sformatf("handover_aligned: measuring header %0d of engine %0d taken %0d cycles after its send cycle, not %0d",
                                         index, engine, probe[engine][index].accept_cycle - planned[engine][index], delay));
                latency = probe[engine][index].event_cycle - probe[engine][index].accept_cycle;
                if (index == 0 || latency < fastest[engine]) begin
                    fastest[engine] = latency;
                    thread = (FIRST_THREAD + index) % THREADS;
                    phase[engine] = int'((probe[engine][index].accept_cycle - longint'(thread)) % SLOTS);
                end
            end

            // Every start phase must add its own wait to the fastest latency
            for (int index = 0; index < SLOTS; index++) begin
                latency = probe[engine][index].event_cycle - probe[engine][index].accept_cycle - fastest[engine];
                if (latency >= 0 && latency < SLOTS)
                    seen[latency] = 1;
            end
            foreach (seen[index])
                if (!seen[index])
                    bench_fail($sformatf("handover_aligned: engine %0d latencies do not step through one rotation, no wait of %0d cycles", engine, index));
            $display("handover_aligned: engine %0d fastest stored header %0d cycles, rotation phase %0d", engine, fastest[engine], phase[engine]);
            if (phase[engine] != phase[0] || fastest[engine] != fastest[0])
                bench_fail($sformatf("handover_aligned: engine %0d does not rotate in step with engine 0", engine));
        end

        // Receives, spaced so that each takes the next thread in turn and finds its list free
        $display("handover_aligned: %0d receives on each of %0d lists, one list per thread", DEPTH + 1, ALL_THREADS);
        base = cycle + 8;
        for (int entry = 0; entry <= DEPTH; entry++)
            foreach (lists[index]) begin
                send_posting(new_posting(lists[index], {16'hA11E, 6'h2, lists[index], 32'(entry)}, 0),
                             base + longint'(4 * (entry * ALL_THREADS + index)));
                picked[index % 4]++;
            end
        drain();

        // Size the walks, one receive shorter for each rotation that a walk starts later
        base = cycle + 16;
        earliest = 0;
        foreach (lists[index]) begin
            engine = index % 4;
            thread = (FIRST_THREAD + picked[engine] + index / 4) % THREADS;
            rotation.push_back(int'((base + longint'(index) + delay - longint'(thread) - longint'(phase[engine]) + longint'(2 * SLOTS) + longint'(SLOTS - 1)
                                     - base / SLOTS * SLOTS) / SLOTS));
            if (index == 0 || rotation[index] < earliest)
                earliest = rotation[index];
        end
        shortest = DEPTH;
        foreach (lists[index]) begin
            walk.push_back(DEPTH - (rotation[index] - earliest));
            if (walk[index] < shortest)
                shortest = walk[index];
        end
        $display("handover_aligned: walks of %0d to %0d receives on %0d threads, sent one per cycle", shortest, DEPTH, ALL_THREADS);

        // Walks one per cycle, then a clear and a waiting header on each list
        foreach (lists[index]) begin
            running.push_back(new_header(lists[index], {16'hA11E, 6'h2, lists[index], 32'(walk[index])}));
            send_header(running[index], base + longint'(index));
        end
        foreach (lists[index]) begin
            command.push_back(new_command(lists[index], OP_CLEAR));
            command[index].after = running[ALL_THREADS - 1];
            command[index].after_cycles = 1;
            send_posting(command[index]);
        end
        foreach (lists[index]) begin
            waiting.push_back(new_header(lists[index], {16'hA11E, 6'h2, lists[index], 32'd0}));
            waiting[index].after = command[index];
            waiting[index].after_cycles = 2;
            send_header(waiting[index], base + longint'(ALL_THREADS));
        end
`ifdef TMU_MONITORS
        handovers_before = int'(tmu_monitor_pkg::handovers);
`endif
        drain();

        // Every walk taken as planned, and every list's events in order
        first_event = running[0].event_cycle;
        last_event = running[0].event_cycle;
        foreach (lists[index]) begin
            if (running[index].accept_cycle != base + longint'(index) + delay)
                bench_fail($sformatf("handover_aligned: walk %0d taken at cycle %0d, planned for %0d", index, running[index].accept_cycle, base + longint'(index) + delay));
            if (!running[index].done || !command[index].done || !waiting[index].done)
                continue;
            if (running[index].event_cycle < first_event)
                first_event = running[index].event_cycle;
            if (running[index].event_cycle > last_event)
                last_event = running[index].event_cycle;
            if (command[index].accept_cycle >= running[index].event_cycle)
                bench_fail($sformatf("handover_aligned: clear on list %0d sent after its walk ended", lists[index]));
            order.delete();
            order.push_back(running[index]);
            order.push_back(command[index]);
            order.push_back(waiting[index]);
            expect_order(order, "aligned hand-overs");
            expect_type(running[index], EVENT_HEADER_MATCHED, "walk before a clear");
            expect_type(command[index], EVENT_CLEARED, "clear between a walk and a waiting header");
            expect_type(waiting[index], EVENT_HEADER_MATCHED, "header waiting behind a clear");
        end
        $display("handover_aligned: the %0d walks left their events from cycle %0d to %0d", ALL_THREADS, first_event, last_event);
`ifdef TMU_MONITORS
        $display("MONITOR handover_aligned %0d header hand-overs through the wait buffer in the case, longest %0d cycles in the run",
                 int'(tmu_monitor_pkg::handovers) - handovers_before, tmu_monitor_pkg::handover_longest);
`endif

        // Take the receives and stored headers that are left
        foreach (lists[index])
            for (int entry = 1; entry <= DEPTH; entry++)
                if (entry != walk[index])
                    send_header(new_header(lists[index], {16'hA11E, 6'h2, lists[index], 32'(entry)}));
        for (engine = 0; engine < 4; engine++)
            for (int index = 0; index < SLOTS; index++)
                send_posting(new_posting(probe_lists[engine][index], probe[engine][index].match, 0));
        drain();
    endtask

    // Header reserve under a posting burst
    // Every lock entry holds a long walk, a next header and a header waiting in the wait buffer, and headers wait in every engine queue.
    // A burst of postings on one held list then fills the free slots down to the reserve, and more headers take the reserve while the burst waits at its port.
    task automatic test_header_reserve();
        localparam int DEPTH = 25;
        localparam int QUEUED = 4;
        bit [9:0] pool[$];
        bit [9:0] lists[$];
        bit [9:0] spare[$];
        tmu_request running[$];
        tmu_request next[$];
        tmu_request waiting[$];
        tmu_request second[$];
        tmu_request queued[$];
        tmu_request burst[$];
        tmu_request order[$];
        longint base;
        longint gap;
        longint walks_end;
        longint last_header;
        int placed;
        int stall;
        int fitting;
        int burst_size;
        burst_size = 36;
        void'($value$plusargs("header_reserve_burst=%d", burst_size));
        distinct_lists(pool, THREADS + 2 * QUEUED);
        for (int index = 0; index < ALL_THREADS; index++)
            lists.push_back(pool[(index % 4) * (THREADS + 2 * QUEUED) + index / 4]);
        for (int index = 0; index < 8 * QUEUED; index++)
            spare.push_back(pool[(index % 4) * (THREADS + 2 * QUEUED) + THREADS + index / 4]);

        // Receives for the walks and the headers behind them
        $display("header_reserve: %0d receives on each of %0d lists, one list per thread", DEPTH, ALL_THREADS);
        for (int entry = 0; entry < DEPTH; entry++)
            foreach (lists[index])
                send_posting(new_posting(lists[index], {16'h4E5E, 6'h1, lists[index], 32'(entry)}, 0));
        drain();

        // Walks on every thread, each with a next header and a header in the wait buffer
        $display("header_reserve: walks on all %0d threads, a next and a waiting header on each, %0d headers in the engine queues", ALL_THREADS, 4 * QUEUED);
        base = cycle + 16;
        foreach (lists[index]) begin
            running.push_back(new_header(lists[index], {16'h4E5E, 6'h1, lists[index], 32'(DEPTH - 1)}));
            send_header(running[index], base + longint'(index));
        end
        foreach (lists[index]) begin
            next.push_back(new_header(lists[index], {16'h4E5E, 6'h1, lists[index], 32'd0}));
            send_header(next[index], base + longint'(ALL_THREADS + index));
        end
        foreach (lists[index]) begin
            waiting.push_back(new_header(lists[index], {16'h4E5E, 6'h1, lists[index], 32'd1}));
            send_header(waiting[index], base + longint'(2 * ALL_THREADS + index));
        end
        for (int index = 0; index < 4 * QUEUED; index++) begin
            queued.push_back(new_header(spare[index], {16'h4E5E, 6'h2, spare[index], 32'(index)}));
            send_header(queued[index], base + longint'(3 * ALL_THREADS + index));
        end

        // The burst on the first list, more than the slots outside the reserve can hold
        for (int index = 0; index < burst_size; index++) begin
            burst.push_back(new_posting(lists[0], {16'h4E5E, 6'h3, lists[0], 32'(index)}, 0));
            send_posting(burst[index], base + longint'(3 * ALL_THREADS + 4 * QUEUED));
        end
        header_stall_max = 0;

        // Headers that take the reserve, one more on every list and more for the engine queues
        // They follow once the postings that fit outside the 32 reserved of 128 slots have had their two cycles each at the port.
        fitting = (128 - ALL_THREADS - 4 * QUEUED - 34) / 2 + 1;
        foreach (lists[index]) begin
            second.push_back(new_header(lists[index], {16'h4E5E, 6'h1, lists[index], 32'd2}));
            second[index].after = burst[0];
            second[index].after_cycles = 2 * fitting + 8;
            send_header(second[index], base + longint'(3 * ALL_THREADS + 4 * QUEUED));
        end
        for (int index = 4 * QUEUED; index < 8 * QUEUED; index++) begin
            queued.push_back(new_header(spare[index], {16'h4E5E, 6'h2, spare[index], 32'(index)}));
            queued[index].after = burst[0];
            queued[index].after_cycles = 2 * fitting + 8;
            send_header(queued[index], base + longint'(3 * ALL_THREADS + 4 * QUEUED));
        end
        drain();
        $display("header_reserve: longest header stall at the port %0d cycles", header_stall_max);
`ifdef TMU_MONITORS
        $display("MONITOR header_reserve_case fewest free slots %0d, %0d headers placed while a posting was held by the reserve",
                 tmu_monitor_pkg::fewest_free, tmu_monitor_pkg::reserve_headers);
`endif

        // Find where the burst stopped at its port, and check that every walk still held its thread then
        placed = burst_size;
        stall = 0;
        for (int index = 1; index < burst_size; index++) begin
            gap = burst[index].accept_cycle - burst[index - 1].accept_cycle;
            if (gap > 16) begin
                placed = index;
                stall = int'(gap);
                break;
            end
        end
        walks_end = running[0].event_cycle;
        last_header = 0;
        foreach (lists[index]) begin
            if (running[index].event_cycle < walks_end)
                walks_end = running[index].event_cycle;
            if (second[index].accept_cycle > last_header)
                last_header = second[index].accept_cycle;
        end
        foreach (queued[index])
            if (queued[index].accept_cycle > last_header)
                last_header = queued[index].accept_cycle;
        $display("header_reserve: %0d of %0d burst postings taken at the port before it stalled for %0d cycles (%0d fit outside the reserve), first walk ended at cycle %0d",
                 placed, burst_size, stall, fitting, walks_end);
        $display("header_reserve: the last of %0d headers behind the burst taken at cycle %0d, the last burst posting at cycle %0d",
                 ALL_THREADS + 4 * QUEUED, last_header, burst[burst_size - 1].accept_cycle);
        if (placed == burst_size)
            bench_fail("header_reserve: the burst never stalled at its port, so it did not reach the reserve");
        else if (burst[placed - 1].accept_cycle >= walks_end)
            bench_fail($sformatf("header_reserve: the burst stalled at cycle %0d, after the first walk ended at %0d", burst[placed - 1].accept_cycle, walks_end));
        if (last_header >= burst[burst_size - 1].accept_cycle)
            bench_fail("header_reserve: a header behind the burst was taken after the burst's last posting");

        // Every list's events in order, and the burst in order behind the waiting header
        // The second header of the burst's list passes the postings that are still at their port, so its place among them is free.
        foreach (lists[index]) begin
            order.delete();
            order.push_back(running[index]);
            order.push_back(next[index]);
            order.push_back(waiting[index]);
            order.push_back(second[index]);
            expect_order(order, "header reserve");
            expect_type(running[index], EVENT_HEADER_MATCHED, "walk in the header reserve case");
            expect_type(next[index], EVENT_HEADER_MATCHED, "next header in the header reserve case");
            expect_type(waiting[index], EVENT_HEADER_MATCHED, "waiting header in the header reserve case");
            expect_type(second[index], EVENT_HEADER_MATCHED, "header in the reserve");
        end
        order.delete();
        order.push_back(waiting[0]);
        foreach (burst[index]) begin
            order.push_back(burst[index]);
            expect_type(burst[index], EVENT_POSTING_STORED, "posting of the burst");
        end
        expect_order(order, "posting burst behind a waiting header");
        foreach (queued[index])
            expect_type(queued[index], EVENT_HEADER_STORED, "header through an engine queue");

        // Take what is left, the receives, the burst and the stored headers
        foreach (lists[index])
            for (int entry = 3; entry < DEPTH - 1; entry++)
                send_header(new_header(lists[index], {16'h4E5E, 6'h1, lists[index], 32'(entry)}));
        foreach (burst[index])
            send_header(new_header(lists[0], burst[index].match));
        foreach (queued[index])
            send_posting(new_posting(queued[index].list, queued[index].match, 0));
        drain();
    endtask

    // Head-match pairs over all 1,024 lists, with the rate over the steady window from the fifth header on
    task automatic head_match_traffic(int count, output real cycles_per_header, output int first, output int last);
        int ahead;
        tmu_request headers[$];
        tmu_request postings[$];
        bit [9:0] list;
        bit [63:0] match;
        bit [63:0] ignore;
        ahead = 64;
        for (int index = 0; index < count; index++) begin
            list = 10'(random.below(1024));
            match = random.next();
            ignore = random.chance(25) ? 64'hFFFF : 64'h0;
            postings.push_back(new_posting(list, match, ignore));
            headers.push_back(new_header(list, match ^ (random.next() & ignore)));
            headers[index].after = postings[index];
            headers[index].after_cycles = 100;
            if (index >= ahead)
                postings[index].after = headers[index - ahead];
        end
        header_cycles.delete();
        header_times.delete();
        foreach (postings[index])
            send_posting(postings[index]);
        foreach (headers[index])
            send_header(headers[index]);
        wait_sent(count * 20);
        first = count / 5;
        last = count - 1;
        cycles_per_header = real'(header_cycles[last] - header_cycles[first]) / real'(last - first);
    endtask

    // Runs
    task automatic test_workload();
        int count;
        int first;
        int last;
        real cycles_per_header;
        if ($test$plusargs("count="))
            stop_with_failure("workload: the traffic is fixed, and +count is not taken");
        count = 3000;
`ifdef TMU_MONITORS
        tmu_monitor_pkg::port_sampling = 1;
`endif
        head_match_traffic(count, cycles_per_header, first, last);
        $display("FIGURE cycles_per_header %0.3f", cycles_per_header);
        $display("FIGURE steady_headers %0d", last - first);
        $display("FIGURE steady_cycles %0d", header_cycles[last] - header_cycles[first]);
        $display("FIGURE steady_start_ns %0.1f", header_times[first]);
        $display("FIGURE steady_end_ns %0.1f", header_times[last]);

        // Give the monitors the steady window, for the wait buffer's port use
`ifdef TMU_MONITORS
        tmu_monitor_pkg::port_sampling = 0;
        tmu_monitor_pkg::window_start_ns = header_times[first];
        tmu_monitor_pkg::window_end_ns = header_times[last];
`endif
        drain();
        $display("workload: %0d headers, %0d matched at once", count, model.type_count[1]);
    endtask

    task automatic test_mixed();
        bit [9:0] lists[$];
        bit [9:0] busy[4];
        bit [9:0] waiting;
        longint start;
        simultaneous_releases();
        refill_case();
        use_junk = 1;
        ready_mode = READY_RANDOM;
        ready_percent = 85;
        distinct_lists(lists, 3);

        // Random pairs with collisions on twelve lists
        $display("mixed: random pairs on 12 lists");
        send_pairs(lists, 500, 4, 24, 10, 5, 3);
        wait_sent(40000);

        // Four engines' lists busy at once
        $display("mixed: one busy list in each engine");
        for (int engine = 0; engine < 4; engine++)
            busy[engine] = lists[engine * 3];
        start = cycle + 4;
        for (int round = 0; round < 6; round++)
            for (int engine = 0; engine < 4; engine++) begin
                send_header(new_header(busy[engine], {busy[engine], 51'h0, 3'(round)}), start);
                send_posting(new_posting(busy[engine], {busy[engine], 51'h0, 3'(5 - round)}, 0), start);
            end
        wait_sent(20000);

        // A posting behind waiting headers while other lists flow
        $display("mixed: posting behind waiting headers");
        waiting = lists[1];
        start = cycle + 4;
        for (int index = 0; index < 8; index++)
            send_header(new_header(waiting, {waiting, 51'h0, 3'(index)}), start);
        send_posting(new_posting(waiting, {waiting, 51'h0, 3'd3}, 0), start);
        for (int index = 0; index < 120; index++) begin
            bit [9:0] list;
            list = lists[2 + random.below(10)];
            send_header(new_header(list, {list, 51'h0, 3'(random.below(8))}), start + 3 * index);
            send_posting(new_posting(list, {list, 51'h0, 3'(random.below(8))}, 0), start + 4 + 3 * index);
        end
        drain();
        ready_mode = READY_ON;
    endtask

    // Send one unmatched header on every list and expect the same event type for each
    task automatic header_on_every_list(bit [31:0] tag, bit [3:0] kind, string what);
        tmu_request requests[$];
        for (int list = 0; list < LISTS; list++) begin
            requests.push_back(new_header(10'(list), {tag, 32'(list)}));
            send_header(requests[list]);
        end
        drain();
        foreach (requests[list])
            expect_type(requests[list], kind, what);
    endtask

    // Set the flag of all 1,024 lists, then show that each flag holds while the pool has room
    task automatic overflow_every_list();
        tmu_request fill[$];
        tmu_request clears[$];
        int count[4];

        // Fill each engine's unexpected pool from its list 0, four lists in step
        $display("overflow: filling every unexpected pool, then one header on each of the 1,024 lists");
        for (int engine = 0; engine < 4; engine++)
            count[engine] = POOL_ENTRIES - model.pool_used[engine][1];
        for (int index = 0; index < POOL_ENTRIES; index++)
            for (int engine = 0; engine < 4; engine++)
                if (index < count[engine]) begin
                    fill.push_back(new_header(10'(engine), {32'hF111, 32'(index)}));
                    send_header(fill[fill.size() - 1]);
                end
        drain();
        foreach (fill[index])
            expect_type(fill[index], EVENT_HEADER_STORED, "header filling an unexpected pool");
        header_on_every_list(32'hF222, EVENT_HEADER_OVERFLOW, "header on a list with its engine's pool full");

        // Empty the pools, then every list must still overflow on its flag
        $display("overflow: pools emptied, every list must overflow again on its flag");
        foreach (fill[index])
            send_posting(new_posting(fill[index].list, fill[index].match, 0));
        drain();
        header_on_every_list(32'hF333, EVENT_HEADER_OVERFLOW, "header on a flagged list with room in the pool");
        for (int pick = 0; pick < 4; pick++)
            check_list_state(10'(random.below(LISTS)), 2'b01);

        // Recover every list, then each must store again
        $display("overflow: arm and clear on every list");
        for (int index = 0; index < LISTS; index++)
            send_posting(new_command(10'(index), OP_ARM));
        for (int index = 0; index < LISTS; index++) begin
            clears.push_back(new_command(10'(index), OP_CLEAR));
            send_posting(clears[index]);
        end
        drain();
        foreach (clears[index])
            expect_type(clears[index], EVENT_CLEARED, "clear after an arm");
        header_on_every_list(32'hF444, EVENT_HEADER_STORED, "header on a cleared list");
    endtask

    task automatic test_overflow();
        bit [9:0] full;
        bit [9:0] neighbour;
        bit [9:0] clean;
        bit [9:0] posted_full;
        tmu_request stored[$];
        tmu_request request;
        int engine;
        engine = random.below(4);
        full = list_of_engine(engine);
        do
            neighbour = list_of_engine(engine);
        while (neighbour == full);
        do
            clean = list_of_engine(engine);
        while (clean == full || clean == neighbour);
        do
            posted_full = list_of_engine((engine + 1) % 4);
        while (posted_full == clean);

        // Fill the unexpected pool from one list
        $display("overflow: filling the unexpected pool of engine %0d from list %0d", engine, full);
        for (int index = 0; index < 256; index++) begin
            stored.push_back(new_header(full, {32'hF00D, 32'(index)}));
            send_header(stored[index]);
        end
        drain();
        foreach (stored[index])
            expect_type(stored[index], EVENT_HEADER_STORED, "header into the pool");
        for (int index = 0; index < 4; index++) begin
            request = new_header(full, {32'hBEEF, 32'(index)});
            send_header(request);
        end
        drain();
        expect_type(request, EVENT_HEADER_OVERFLOW, "header with the pool full");
        check_list_state(full, 2'b01);

        // The full pool refuses another list of the engine
        request = new_header(neighbour, 64'h1234);
        send_header(request);
        drain();
        expect_type(request, EVENT_HEADER_OVERFLOW, "header on a second list with the pool full");
        check_list_state(neighbour, 2'b01);

        // Matches go on while the flag is set
        $display("overflow: matches with the flag set");
        for (int index = 0; index < 4; index++) begin
            request = new_posting(full, {32'hF00D, 32'(index * 7 + 3)}, 0);
            send_posting(request);
        end
        drain();
        expect_type(request, EVENT_POSTING_MATCHED, "posting with the flag set");
        request = new_header(full, 64'h5555);
        send_header(request);
        drain();
        expect_type(request, EVENT_HEADER_OVERFLOW, "unmatched header with the flag set");
        request = new_posting(full, 64'h6666, 0);
        send_posting(request);
        drain();
        expect_type(request, EVENT_POSTING_OVERFLOW, "unmatched posting with the flag set");

        // Arm, an unstored header, a refused clear
        $display("overflow: arm, overflow, refused clear, arm, clear");
        request = new_command(full, OP_ARM);
        send_posting(request);
        drain();
        expect_type(request, EVENT_ARMED, "arm");
        check_list_state(full, 2'b11);
        request = new_header(full, 64'h7777);
        send_header(request);
        drain();
        expect_type(request, EVENT_HEADER_OVERFLOW, "header between arm and clear");
        check_list_state(full, 2'b01);
        request = new_command(full, OP_CLEAR);
        send_posting(request);
        drain();
        expect_type(request, EVENT_CLEAR_REFUSED, "clear after an unstored header");
        check_list_state(full, 2'b01);

        // Re-arm and clear
        request = new_command(full, OP_ARM);
        send_posting(request);
        request = new_command(full, OP_CLEAR);
        send_posting(request);
        drain();
        expect_type(request, EVENT_CLEARED, "clear after a new arm");
        check_list_state(full, 2'b00);
        request = new_header(full, 64'h8888);
        send_header(request);
        drain();
        expect_type(request, EVENT_HEADER_STORED, "header after the clear");

        // Commands on a clean list
        request = new_command(clean, OP_ARM);
        send_posting(request);
        drain();
        expect_type(request, EVENT_ARMED, "arm with the flag clear");
        check_list_state(clean, 2'b00);
        request = new_command(clean, OP_CLEAR);
        send_posting(request);
        drain();
        expect_type(request, EVENT_CLEARED, "clear with the flag clear");

        // Fill the posted pool of the next engine
        $display("overflow: filling the posted pool of engine %0d from list %0d", (engine + 1) % 4, posted_full);
        for (int index = 0; index < 258; index++) begin
            request = new_posting(posted_full, {32'hCAFE, 32'(index)}, 0);
            send_posting(request);
        end
        drain();
        expect_type(request, EVENT_POSTING_OVERFLOW, "posting with the posted pool full");
        request = new_header(posted_full, {32'hCAFE, 32'd200});
        send_header(request);
        drain();
        expect_type(request, EVENT_HEADER_MATCHED, "header match with the flag set");
        check_list_state(posted_full, 2'b01);

        // A core reset clears every flag and list
        $display("overflow: core reset with flags set");
        core_reset(40, 0);
        check_list_state(neighbour, 2'b00);
        check_list_state(posted_full, 2'b00);
        request = new_posting(full, {32'hF00D, 32'd100}, 0);
        send_posting(request);
        request = new_header(posted_full, {32'hCAFE, 32'd201});
        send_header(request);
        drain();
        expect_type(request, EVENT_HEADER_STORED, "header after the core reset");

        // Take the two stored entries back, so that every pool is empty
        send_header(new_header(full, {32'hF00D, 32'd100}));
        send_posting(new_posting(posted_full, {32'hCAFE, 32'd201}, 0));
        drain();
        overflow_every_list();
    endtask

    task automatic test_deep();
        bit [9:0] deep_posted;
        bit [9:0] deep_unexpected;
        tmu_request request;
        tmu_request last_append;
        int picks[6];

        // Hand-overs first, from the thread rotation and round-robin pointers of the start-up
        wait_buffer_handovers();

        deep_posted = list_of_engine(1);
        deep_unexpected = list_of_engine(2);

        // A deep posted queue
        $display("deep: 200 receives on list %0d", deep_posted);
        for (int index = 0; index < 200; index++)
            send_posting(new_posting(deep_posted, {32'hD00D, 32'(index)}, index % 5 == 4 ? 64'hF0000 : 64'h0));
        drain();
        picks = '{1, 199, 0, 100, 198, 2};
        foreach (picks[index]) begin
            request = new_header(deep_posted, {32'hD00D, 32'(picks[index])});
            send_header(request);
            drain();
            expect_type(request, EVENT_HEADER_MATCHED, "header deep in the posted queue");
            $display("deep: match at position %0d took %0d cycles", picks[index], request.event_cycle - request.accept_cycle);
        end
        request = new_header(deep_posted, {32'hD00D, 32'(1000)});
        send_header(request);
        drain();
        expect_type(request, EVENT_HEADER_STORED, "header past every receive");
        $display("deep: a full walk of 194 receives took %0d cycles", request.event_cycle - request.accept_cycle);

        // Appends to non-empty queues
        for (int index = 0; index < 3; index++) begin
            last_append = new_posting(deep_posted, {32'hA11D, 32'(index)}, 0);
            send_posting(last_append);
        end
        request = new_posting(deep_posted, {32'hD00D, 32'(1000)}, 0);
        send_posting(request);
        drain();
        expect_type(request, EVENT_POSTING_MATCHED, "posting against the stored header");
        request = new_header(deep_posted, {32'hA11D, 32'd2});
        send_header(request);
        drain();
        expect_type(request, EVENT_HEADER_MATCHED, "header at the tail after appends");

        // A deep unexpected queue
        $display("deep: 150 messages on list %0d", deep_unexpected);
        for (int index = 0; index < 150; index++)
            send_header(new_header(deep_unexpected, {32'hE00D, 32'(index)}));
        drain();
        picks = '{1, 149, 0, 75, 148, 3};
        foreach (picks[index]) begin
            request = new_posting(deep_unexpected, {32'hE00D, 32'(picks[index])}, 0);
            send_posting(request);
            drain();
            expect_type(request, EVENT_POSTING_MATCHED, "posting deep in the unexpected queue");
        end
        request = new_posting(deep_unexpected, {32'hE00D, 32'h40}, 64'hFF);
        send_posting(request);
        request = new_posting(deep_unexpected, 64'h0, 64'hFFFF_FFFF_FFFF_FFFF);
        send_posting(request);
        request = new_header(deep_unexpected, {32'hE00D, 32'd500});
        send_header(request);
        request = new_posting(deep_unexpected, {32'hE00D, 32'd500}, 0);
        send_posting(request);
        drain();
        expect_type(request, EVENT_POSTING_MATCHED, "posting at the tail after an append");

        // Single-bit masks
        mask_bits();

        // Model counterexamples and the relink
        engine_queue_overtake();
        relink_onto_waits();
        release_crossing();
    endtask

    // Headers that must wait in an engine queue, behind postings that fill the wait buffer up to the header reserve
    // Every thread of one engine walks, and 56 postings on a held list are more than the buffer takes outside the 32 slots kept for headers. The 32 headers sent after them must all be taken while the walks still run.
    // The engine with the emptiest pools is taken, because the burst before leaves its postings stored.
    task automatic reserve_behind_postings();
        bit [9:0] lists[$];
        bit [9:0] fillers[$];
        bit [9:0] queued;
        tmu_request last[$];
        tmu_request postings[$];
        tmu_request headers[$];
        longint first_free;
        longint start;
        int engine;
        engine = 0;
        for (int other = 1; other < 4; other++)
            if (model.pool_used[other][0] + model.pool_used[other][1] < model.pool_used[engine][0] + model.pool_used[engine][1])
                engine = other;
        distinct_lists(lists, THREADS + 1);
        for (int index = 0; index < THREADS; index++)
            fillers.push_back(lists[engine * (THREADS + 1) + index]);
        queued = lists[engine * (THREADS + 1) + THREADS];
        $display("posting burst: every thread of engine %0d walking, 56 postings on list %0d and 32 headers on list %0d behind them", engine, fillers[0], queued);

        // One walk of 48 entries on each thread
        occupy_threads(fillers, 48, 1, 16'hB5E5, last);

        // Postings on the first filler's list, then headers for another list of the engine
        start = cycle + 4;
        for (int index = 0; index < 56; index++) begin
            postings.push_back(new_posting(fillers[0], {16'hB5E6, 6'h0, fillers[0], 32'(index)}, 0));
            send_posting(postings[index], start);
        end
        for (int index = 0; index < 32; index++) begin
            headers.push_back(new_header(queued, {16'hB5E7, 6'h0, queued, 32'(index)}));
            send_header(headers[index], start + 150);
        end
        drain();

        // Every header taken before the first walk ended
        first_free = last[0].event_cycle;
        foreach (last[index])
            if (last[index].event_cycle < first_free)
                first_free = last[index].event_cycle;
        $display("posting burst: last of the 32 headers taken at %0d, first walk ended at %0d", headers[31].accept_cycle, first_free);
        if (headers[31].accept_cycle >= first_free)
            bench_fail("posting burst: the postings took wait-buffer slots kept for headers, and a header waited for a walk to end");
        foreach (headers[index])
            expect_type(headers[index], EVENT_HEADER_STORED, "header behind postings that fill the wait buffer");
        foreach (postings[index])
            expect_type(postings[index], EVENT_POSTING_STORED, "posting on a list held by a walk");
    endtask

    task automatic test_posting_burst();
        bit [9:0] burst;
        bit [9:0] list;
        tmu_request headers[$];
        longint start;
        int on_burst_engine;
        int first;
        int count;
        real cycles_per_header;
        burst = list_of_engine(random.below(4));
        count = 200;
        on_burst_engine = 0;

        // Receives for the headers that flow during the burst
        for (int index = 0; index < count; index++) begin
            do
                list = 10'(random.below(1024));
            while (list == burst || (list[1:0] == burst[1:0] && on_burst_engine >= 40));
            if (list[1:0] == burst[1:0])
                on_burst_engine++;
            send_posting(new_posting(list, {32'h600D, 22'h0, list}, 0));
            headers.push_back(new_header(list, {32'h600D, 22'h0, list}));
        end
        drain();

        // About 200 postings on one list, headers every 3 cycles
        $display("posting burst: 200 postings on list %0d, headers for other lists every 3 cycles", burst);
        start = cycle + 4;
        for (int index = 0; index < 200; index++)
            send_posting(new_posting(burst, {32'hB0B0, 32'(index)}, 0), start);
        first = header_cycles.size();
        header_stall_max = 0;
        foreach (headers[index])
            send_header(headers[index], start + 3 * index);
        wait_sent(40000);
        cycles_per_header = real'(header_cycles[first + count - 1] - header_cycles[first]) / real'(count - 1);
        $display("FIGURE burst_cycles_per_header %0.3f", cycles_per_header);
        $display("posting burst: longest header stall %0d cycles", header_stall_max);
        if (header_stall_max > 300)
            bench_fail($sformatf("headers stalled for %0d cycles behind the posting burst", header_stall_max));
        drain();
        reserve_behind_postings();
    endtask

    task automatic test_engine_burst();
        bit [9:0] lists[$];
        tmu_request refill[128];
        tmu_request header;
        int first;
        int count;
        int slot;
        real cycles_per_header;
        distinct_lists(lists, 32);

        // One receive on each list, so that every header finds one at the head
        foreach (lists[index]) begin
            refill[index] = null;
            send_posting(new_posting(lists[index], {32'hE0E0, 22'h0, lists[index]}, 0));
        end
        drain();

        // Groups of 16 headers and 16 postings, one engine at a time
        $display("engine burst: groups of 16 headers and 16 postings on 32 lists of one engine");
        first = header_cycles.size();
        count = 0;
        for (int round = 0; round < 4; round++)
            for (int engine = 0; engine < 4; engine++)
                for (int index = 0; index < 16; index++) begin
                    slot = engine * 32 + (round % 2) * 16 + index;
                    header = new_header(lists[slot], {32'hE0E0, 22'h0, lists[slot]});
                    if (refill[slot] != null) begin
                        header.after = refill[slot];
                        header.after_cycles = 32;
                    end
                    refill[slot] = new_posting(lists[slot], {32'hE0E0, 22'h0, lists[slot]}, 0);
                    send_header(header);
                    send_posting(refill[slot]);
                    count++;
                end
        wait_sent(40000);
        cycles_per_header = real'(header_cycles[first + count - 1] - header_cycles[first]) / real'(count - 1);
        $display("FIGURE engine_burst_cycles_per_header %0.3f", cycles_per_header);
        drain();
    endtask

    task automatic test_back_pressure();
        bit [9:0] lists[$];
        int stalled;
        int waited;
        distinct_lists(lists, 16);

        // Hold the event port until both request ports stall
        $display("back pressure: evt_ready held low");
        ready_mode = READY_OFF;
        send_pairs(lists, 400, 1, 2, 0, 0, 0);
        stalled = 0;
        waited = 0;
        while (stalled < 300) begin
            @(negedge clk);
            if (hdr_ready === 1'b0 && post_ready === 1'b0 && header_busy && posting_busy)
                stalled++;
            else
                stalled = 0;
            if (++waited > 20000)
                stop_with_failure("request ports never stalled with evt_ready low");
        end
        $display("back pressure: ports stalled with %0d requests accepted and no event taken", model.open_count);
        if (evt_valid !== 1'b1)
            bench_fail("evt_valid low with events pending");

        // Release, then toggle evt_ready at random
        ready_mode = READY_RANDOM;
        ready_percent = 50;
        wait_sent(40000);
        ready_percent = 20;
        send_pairs(lists, 200, 2, 8, 10, 10, 2);
        drain();
        ready_mode = READY_ON;
    endtask

    // Header rate while the ring reads one engine's instruction store in frames one idle cycle apart
    // Each read takes the store from the threads' fetch for one cycle, so the rate must still meet the Interface document's one header every 4 cycles.
    task automatic store_reads_under_traffic(int engine, int count);
        tmu_frame frames[$];
        bit [7:0] addresses[$];
        real cycles_per_header;
        int first;
        int last;
        bit traffic_done;
        traffic_done = 0;
        fork
            begin
                head_match_traffic(count, cycles_per_header, first, last);
                traffic_done = 1;
            end
            while (!traffic_done) begin
                if (ring_queue.size() == 0) begin
                    addresses.push_back(8'((frames.size() * 37) % image_length));
                    frames.push_back(new_frame(engine + 1, RING_READ, {8'h00, addresses[addresses.size() - 1]}, 0));
                    ring_queue.push_back(frames[frames.size() - 1]);
                end
                @(negedge ring_clk);
            end
        join
        wait_frame(frames[frames.size() - 1]);
        foreach (frames[index])
            if (frames[index].reply[11] != RING_PERFORMED || frames[index].read_data() != image_words[addresses[index]])
                bench_fail($sformatf("engine %0d store read of word %0d under traffic: data %h status %h, expected %h",
                                     engine, addresses[index], frames[index].read_data(), frames[index].reply[11], image_words[addresses[index]]));
        $display("ring: %0.3f cycles per header with %0d store reads of engine %0d", cycles_per_header, frames.size(), engine);
        if (cycles_per_header > 4.0)
            bench_fail($sformatf("%0.3f cycles per header while engine %0d's instruction store was read, more than 4", cycles_per_header, engine));
        drain();
    endtask

    task automatic test_ring();
        bit [31:0] data;
        bit [31:0] word;
        bit [31:0] read_data;
        bit [7:0] status;
        bit [9:0] lists[$];
        tmu_request request;
        int engine;

        // Top registers
        $display("ring: top registers");
        ring_read(NODE_TOP, TOP_IDENTIFIER, data, RING_PERFORMED);
        if (data != 32'h544D_5530)
            bench_fail($sformatf("identifier %h", data));
        ring_read(NODE_TOP, TOP_STATUS, data, RING_PERFORMED);
        if (data[9:0] != 10'h00F)
            bench_fail($sformatf("top status %h after start-up", data));
        for (engine = 0; engine < 4; engine++) begin
            ring_read(engine + 1, ENGINE_STATUS, data, RING_PERFORMED);
            if (data[0] != 0 || data[1] != 1 || data[15:8] != 0)
                bench_fail($sformatf("engine %0d status %h while running", engine, data));
            ring_read(engine + 1, ENGINE_CONTROL, data, RING_PERFORMED);
            if (data[0] != 0)
                bench_fail($sformatf("engine %0d control %h while running", engine, data));
        end

        // Core-clock registers in frames one idle cycle apart
        $display("ring: engine registers read back to back");
        for (engine = 0; engine < 4; engine++)
            back_to_back_reads(engine);

        // Halt each engine alone, with no traffic
        $display("ring: halting each engine alone");
        for (engine = 0; engine < 4; engine++) begin
            ring_write(engine + 1, ENGINE_CONTROL, 1, RING_PERFORMED);
            wait_halted(engine);
            ring_read(NODE_TOP, TOP_STATUS, data, RING_PERFORMED);
            if (data[3:0] != (4'hF & ~(4'b1 << engine)))
                bench_fail($sformatf("top status %h with engine %0d halted alone", data, engine));
            for (int index = 0; index < 32; index++) begin
                @(negedge clk);
                if (hdr_ready !== 1'b0 || post_ready !== 1'b0)
                    bench_fail($sformatf("hdr_ready %b post_ready %b with engine %0d halted alone", hdr_ready, post_ready, engine));
            end
            ring_write(engine + 1, ENGINE_CONTROL, 0, RING_PERFORMED);
            wait_running(1);
        end

        // Refused accesses
        $display("ring: refused and unanswered accesses");
        ring_read(1, 16'h0005, word, RING_PERFORMED);
        ring_write(1, 16'h0005, ~word, RING_REFUSED);
        ring_write(NODE_EVERY_ENGINE, 16'h0005, ~word, RING_REFUSED);
        ring_read(1, 16'h0005, data, RING_PERFORMED);
        if (data != word)
            bench_fail("a refused write changed the instruction store");
        ring_read(NODE_TOP, 16'h0002, data, RING_REFUSED);
        ring_write(NODE_TOP, 16'h0100, 32'h1, RING_REFUSED);
        ring_read(2, 16'h0300, data, RING_REFUSED);
        ring_write(3, 16'h0102, 32'h1, RING_REFUSED);
        ring_write(4, 16'h0200, 32'h1, RING_REFUSED);
        ring_access(NODE_EVERY_ENGINE, RING_READ, ENGINE_STATUS, 0, read_data, status);
        if (status != 0 || read_data != 0)
            bench_fail($sformatf("read of node 7 answered %h with status %h", read_data, status));
        ring_access(5, RING_READ, TOP_IDENTIFIER, 0, read_data, status);
        if (status != 0 || read_data != 0)
            bench_fail($sformatf("read of node 5 answered %h with status %h", read_data, status));
        ring_access(6, RING_WRITE, ENGINE_CONTROL, 1, read_data, status);
        if (status != 0)
            bench_fail($sformatf("write to node 6 gave status %h", status));

        // Sticky bits of the posting port
        $display("ring: sticky posting-beat bits");
        distinct_lists(lists, 2);
        request = new_posting(lists[0], 64'h11, 0);
        request.shape = SHAPE_FIRST_ONLY;
        send_posting(request);
        request = new_posting(lists[0], 64'h22, 0);
        send_posting(request);
        drain();
        expect_type(request, EVENT_POSTING_STORED, "posting after a replaced first beat");
        ring_read(NODE_TOP, TOP_STATUS, data, RING_PERFORMED);
        if (data[9:8] != 2'b10)
            bench_fail($sformatf("top status %h after a replaced first beat", data));
        request = new_posting(lists[1], 64'h33, 0);
        request.shape = SHAPE_SECOND_ONLY;
        send_posting(request);
        drain();
        ring_read(NODE_TOP, TOP_STATUS, data, RING_PERFORMED);
        if (data[9:8] != 2'b11)
            bench_fail($sformatf("top status %h after a lone second beat", data));
        ring_write(NODE_TOP, TOP_STATUS, 32'h100, RING_PERFORMED);
        ring_read(NODE_TOP, TOP_STATUS, data, RING_PERFORMED);
        if (data[9:0] != 10'h20F)
            bench_fail($sformatf("top status %h after clearing bit 8", data));
        ring_write(NODE_TOP, TOP_STATUS, 32'hFFFF_FFFF, RING_PERFORMED);
        ring_read(NODE_TOP, TOP_STATUS, data, RING_PERFORMED);
        if (data[9:0] != 10'h00F)
            bench_fail($sformatf("top status %h after clearing bit 9", data));
        request = new_header(lists[0], 64'h22);
        send_header(request);
        drain();
        expect_type(request, EVENT_HEADER_MATCHED, "header against the posting after the replaced beat");

        // Halt one engine in mid-traffic
        engine = random.below(4);
        $display("ring: halting engine %0d in mid-traffic", engine);
        distinct_lists(lists, 2);
        send_pairs(lists, 300, 3, 6, 10, 5, 0);
        wait_cycles(100);
        ring_write(engine + 1, ENGINE_CONTROL, 1, RING_PERFORMED);
        wait_halted(engine);
        ring_read(NODE_TOP, TOP_STATUS, data, RING_PERFORMED);
        if (data[3:0] != (4'hF & ~(4'b1 << engine)))
            bench_fail($sformatf("top status %h with engine %0d halted", data, engine));
        for (int index = 0; index < 64; index++) begin
            @(negedge clk);
            if (hdr_ready !== 1'b0 || post_ready !== 1'b0)
                bench_fail("request port ready while an engine is halted");
        end
        ring_read(engine + 1, 16'h00FF, word, RING_PERFORMED);
        ring_write(engine + 1, 16'h00FF, 32'h1234_5678, RING_PERFORMED);
        ring_read(engine + 1, 16'h00FF, data, RING_PERFORMED);
        if (data != 32'h1234_5678)
            bench_fail($sformatf("instruction store of a halted engine reads %h after a write", data));
        ring_write(engine + 1, 16'h00FF, word, RING_PERFORMED);
        ring_write(engine + 1, ENGINE_CONTROL, 0, RING_PERFORMED);
        wait_running();
        drain();
        foreach (lists[index])
            check_list_state(lists[index], 2'b00);

        // Instruction store reads in the middle of head-match traffic, one engine at a time
        for (engine = 0; engine < 4; engine++) begin
            $display("ring: instruction store reads of engine %0d under traffic", engine);
            store_reads_under_traffic(engine, 1000);
        end
        $display("ring: %0d frames checked", ring_frames_checked);
    endtask

    // Write the first words of the instruction store of every engine while they are halted
    task automatic patch_words(bit [31:0] words[$]);
        bit [31:0] data;
        set_halt(1);
        for (int engine = 0; engine < 4; engine++)
            wait_halted(engine);
        foreach (words[address])
            ring_write(NODE_EVERY_ENGINE, 16'(address), words[address], RING_PERFORMED);
        foreach (words[address]) begin
            ring_read(1 + random.below(4), 16'(address), data, RING_PERFORMED);
            if (data != words[address])
                bench_fail($sformatf("instruction store word %0d reads %h after writing %h", address, data, words[address]));
        end
        set_halt(0);
        wait_running();
    endtask

    task automatic check_trap_bits(bit expected, string what);
        bit [31:0] data;
        for (int engine = 0; engine < 4; engine++) begin
            ring_read(engine + 1, ENGINE_STATUS, data, RING_PERFORMED);
            if ((data[15:8] != 0) != expected)
                bench_fail($sformatf("%s: engine %0d status %h", what, engine, data));
        end
        ring_write(NODE_EVERY_ENGINE, ENGINE_STATUS, 32'hFF00, RING_PERFORMED);
    endtask

    task automatic test_trap();
        bit [9:0] lists[$];
        bit [31:0] data;
        bit [31:0] illegal[$];
        tmu_request request;

        // Self-check image, every request must still get its normal event
        $display("trap: requests with the self-check image");
        distinct_lists(lists, 3);
        foreach (lists[index]) begin
            send_posting(new_posting(lists[index], 64'h5, 0));
            send_header(new_header(lists[index], 64'h5));
            send_header(new_header(lists[index], 64'h6));
            send_posting(new_posting(lists[index], 64'h6, 0));
            send_posting(new_command(lists[index], index % 2 == 1 ? OP_ARM : OP_CLEAR));
        end
        drain();
        if (model.type_count[15] != 0)
            bench_fail($sformatf("%0d error events with the self-check image", model.type_count[15]));
        check_trap_bits(0, "after the self-check image");

        // A walk that runs past the tail of its queue must stop at 256 steps
        // The receive takes entry 0 of an empty pool, whose next pointer is 0, and tm.match branches to itself at the tail, so the header compares entry 0 again and again.
        $display("trap: walks past 256 steps");
        for (int engine = 0; engine < 4; engine++)
            send_posting(new_posting(lists[engine * 3], 64'h0000_0000_0000_0A11, 0));
        drain();
        patch_words('{32'h0080000B, 32'h0000100B, 32'h00000000});
        model.trap_cause = 2;
        for (int engine = 0; engine < 4; engine++) begin
            request = new_header(lists[engine * 3], 64'h0000_0000_0000_0B22);
            send_header(request);
        end
        drain();
        check_trap_bits(1, "after walks past 256 steps");

        // List instructions with an illegal funct3, register field or immediate in word 0
        $display("trap: illegal list instructions");
        illegal = '{32'h0000300B, 32'h0000400B, 32'h0000500B, 32'h0000600B, 32'h0000700B,
                    32'h0040200B, 32'h0080800B, 32'h0080108B};
        model.trap_cause = 1;
        foreach (illegal[index]) begin
            patch_words('{illegal[index]});
            for (int engine = 0; engine < 4; engine++)
                send_header(new_header(lists[engine * 3], 64'h7));
            drain();
            check_trap_bits(1, $sformatf("after word %h", illegal[index]));
        end

        // Every request traps
        // A request starts at word 0, so the trap image holds only words 0 to 15, and the self-check code behind them is never fetched.
        $display("trap: every request with the faulty image");
        set_halt(1);
        for (int engine = 0; engine < 4; engine++)
            wait_halted(engine);
        load_image(TRAP_IMAGE);
        set_halt(0);
        wait_running();
        foreach (lists[index]) begin
            send_header(new_header(lists[index], 64'h1));
            send_posting(new_posting(lists[index], 64'h1, 0));
            send_header(new_header(lists[index], 64'h2));
            send_posting(new_command(lists[index], index % 2 == 1 ? OP_ARM : OP_CLEAR));
        end
        drain();
        for (int engine = 0; engine < 4; engine++) begin
            ring_read(engine + 1, ENGINE_STATUS, data, RING_PERFORMED);
            $display("trap: engine %0d status %h", engine, data);
            if (data[15:8] == 0)
                bench_fail($sformatf("engine %0d shows no trapped thread", engine));
        end
        ring_write(NODE_EVERY_ENGINE, ENGINE_STATUS, 32'hFF00, RING_PERFORMED);
        for (int engine = 0; engine < 4; engine++) begin
            ring_read(engine + 1, ENGINE_STATUS, data, RING_PERFORMED);
            if (data[15:8] != 0)
                bench_fail($sformatf("engine %0d trap bits %h after clearing", engine, data[15:8]));
        end

        // Reload the working image
        $display("trap: reloading the working image");
        set_halt(1);
        for (int engine = 0; engine < 4; engine++)
            wait_halted(engine);
        load_image(image_path);
        set_halt(0);
        wait_running();
        model.trap_cause = 0;
        foreach (lists[index]) begin
            send_posting(new_posting(lists[index], 64'h1, 0));
            send_header(new_header(lists[index], 64'h1));
        end
        request = new_command(lists[0], OP_RESERVED);
        send_posting(request);
        drain();
        expect_type(request, EVENT_ERROR, "reserved posting operation");
        send_pairs(lists, 100, 3, 6, 10, 5, 0);
        drain();
    endtask

    // Assert rst_n alone, at a time when both ports are ready
    task automatic core_reset(int hold_cycles, int refused_read_at);
        tmu_frame frames[3];
        longint asserted;
        int waited;
        waited = 0;
        do begin
            @(negedge clk);
            if (++waited > 10000)
                stop_with_failure("request ports never ready before the core reset");
        end while (hdr_ready !== 1'b1 || post_ready !== 1'b1);
        #(period_ns * 0.2);
        rst_n = 0;
        asserted = cycle;
        core_reset_count = 0;
        release_cycle = 0;
        core_reset_state = 1;
        // Send core-register accesses of the top and an engine, back to back, well inside the reset
        if (refused_read_at > 0) begin
            wait_cycles(refused_read_at);
            frames[0] = new_frame(NODE_TOP, RING_READ, TOP_STATUS, 0);
            frames[1] = new_frame(NODE_TOP, RING_WRITE, TOP_STATUS, 32'h300);
            frames[2] = new_frame(1, RING_READ, ENGINE_OVERFLOW, 0);
            foreach (frames[index])
                ring_queue.push_back(frames[index]);
            wait_frame(frames[2]);
            foreach (frames[index])
                if (frames[index].reply[11] != RING_REFUSED)
                    bench_fail($sformatf("ring %s of node %0d address %h during the core reset: status %h, expected refused",
                                         frames[index].bytes[0][6:5] == RING_READ ? "read" : "write", frames[index].bytes[0][2:0],
                                         {frames[index].bytes[1], frames[index].bytes[2]}, frames[index].reply[11]));
            wait_cycles(20);
        end
        while (cycle < asserted + hold_cycles)
            @(negedge clk);
        #(period_ns * 0.45);
        rst_n = 1;
        waited = 0;
        while (core_reset_state != 0) begin
            @(negedge clk);
            if (++waited > 5000)
                stop_with_failure("request ports never ready after the core reset");
        end
    endtask

    // Hold the core in reset for 9 cycles around the core-side request of an engine status read
    // The reset starts 6 to 8 ns before the engine decides the read, while its synchronized running flag is still set, so the request rises during the reset and is still high when the reset ends, long before byte 7 is due.
    task automatic reset_across_read(int engine);
        tmu_frame frame;
        longint decide;
        int waited;
        waited = 0;
        do begin
            @(negedge clk);
            if (++waited > 10000)
                stop_with_failure("request ports never ready before the short core reset");
        end while (hdr_ready !== 1'b1 || post_ready !== 1'b1);
        frame = new_frame(engine + 1, RING_READ, ENGINE_STATUS, 0);
        ring_queue.push_back(frame);
        while (frame.sample_cycle == 0)
            @(negedge ring_clk);

        // Engine n samples byte 3 at the fourth ring_clk edge after the top samples byte 0, plus n
        decide = frame.sample_cycle + 4 + engine;
        while (ring_cycle < decide - 2)
            @(negedge ring_clk);
        #(RING_PERIOD_NS * 0.7);
        @(negedge clk);
        #(period_ns * 0.2);
        rst_n = 0;
        core_reset_count = 0;
        release_cycle = 0;
        core_reset_state = 1;
        repeat (9)
            @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1;
        wait_frame(frame);
        $display("core reset: engine %0d status read across a 9-cycle core reset, status %h", engine, frame.reply[11]);
        if (frame.reply[11] != RING_REFUSED)
            bench_fail($sformatf("engine %0d status read cut by a core reset: status %h, expected refused", engine, frame.reply[11]));
        waited = 0;
        while (core_reset_state != 0) begin
            @(negedge clk);
            if (++waited > 5000)
                stop_with_failure("request ports never ready after the short core reset");
        end
    endtask

    // Hold the core in reset from before the top's status read is launched until its frame is back
    // The top's node launches a read at the fourth ring_clk edge after it samples byte 0. rst_n falls 12 to 13 ns before that edge, so the node still sees the core running and launches, and the request reaches the bridge inside the reset.
    task automatic reset_across_top_read();
        tmu_frame frame;
        bit [31:0] data;
        longint launch;
        int waited;
        waited = 0;
        do begin
            @(negedge clk);
            if (++waited > 10000)
                stop_with_failure("request ports never ready before the core reset across the top's read");
        end while (hdr_ready !== 1'b1 || post_ready !== 1'b1);
        frame = new_frame(NODE_TOP, RING_READ, TOP_STATUS, 0);
        ring_queue.push_back(frame);
        while (frame.sample_cycle == 0)
            @(negedge ring_clk);

        // Assert rst_n a little over one ring_clk cycle before the launch
        launch = frame.sample_cycle + 4;
        while (ring_cycle < launch - 2)
            @(negedge ring_clk);
        #(RING_PERIOD_NS * 0.2);
        @(negedge clk);
        #(period_ns * 0.2);
        rst_n = 0;
        core_reset_count = 0;
        release_cycle = 0;
        core_reset_state = 1;
        wait_frame(frame);
        $display("core reset: top status read across a core reset, status %h", frame.reply[11]);
        if (frame.reply[11] != RING_REFUSED)
            bench_fail($sformatf("top status read cut by a core reset: status %h, expected refused", frame.reply[11]));

        // Release the reset and repeat the read
        @(negedge clk);
        #(period_ns * 0.45);
        rst_n = 1;
        waited = 0;
        while (core_reset_state != 0) begin
            @(negedge clk);
            if (++waited > 5000)
                stop_with_failure("request ports never ready after the core reset across the top's read");
        end
        ring_read(NODE_TOP, TOP_STATUS, data, RING_PERFORMED);
        if (data != 32'h0000_000F)
            bench_fail($sformatf("top status %h after the core reset across the top's read, expected 0000000f", data));
    endtask

    task automatic test_core_reset();
        bit [9:0] lists[$];
        bit [9:0] old_list;
        bit [31:0] data;
        tmu_request cut;
        tmu_request second;
        tmu_request held;
        tmu_request again;
        ready_mode = READY_RANDOM;
        ready_percent = 60;
        distinct_lists(lists, 4);
        old_list = lists[0];

        // Receives that the reset must remove
        for (int index = 0; index < 4; index++)
            send_posting(new_posting(old_list, {32'h01D, 32'(index)}, 0));
        drain();

        // Traffic, then a posting cut after its first beat
        $display("core reset: traffic, then a posting cut between its beats");
        send_pairs(lists, 200, 4, 8, 10, 5, 0);
        wait_cycles(300);
        posting_queue.delete();
        while (posting_busy)
            @(negedge clk);
        for (int index = 0; index < 200; index++)
            send_header(new_header(lists[1 + random.below(3)], {32'h0, 32'(index)}), cycle + 2 * index);
        cut = new_posting(lists[2], 64'hC0C0, 0);
        cut.shape = SHAPE_FIRST_ONLY;
        send_posting(cut);
        while (posting_busy || posting_queue.size() > 0)
            @(negedge clk);

        // Reset with valid held on both ports
        fork
            core_reset(400, 100);
            begin
                wait (core_reset_state == 3);
                @(negedge clk);
                header_queue.delete();
                held = new_header(old_list, {32'h01D, 32'd0});
                send_header(held);
                second = new_posting(lists[2], 64'hC0C0, 0);
                second.handle = cut.handle;
                second.shape = SHAPE_SECOND_ONLY;
                send_posting(second);
            end
        join
        drain();
        expect_type(held, EVENT_HEADER_STORED, "header after the reset against a receive posted before it");
        if (lone_second_count != 1)
            bench_fail($sformatf("%0d lone second beats, expected 1", lone_second_count));
        ring_read(NODE_TOP, TOP_STATUS, data, RING_PERFORMED);
        if (data[9:8] != 2'b01)
            bench_fail($sformatf("top status %h after the cut posting", data));
        ring_write(NODE_TOP, TOP_STATUS, 32'h300, RING_PERFORMED);
        again = new_posting(old_list, {32'h01D, 32'd0}, 0);
        send_posting(again);
        drain();
        expect_type(again, EVENT_POSTING_MATCHED, "posting against the header stored after the reset");

        // Traffic after the reset
        send_pairs(lists, 200, 3, 8, 10, 5, 2);
        drain();
        ready_mode = READY_ON;

        // Short resets across engine reads and the top's read, then reads back to back
        $display("core reset: short resets across engine status reads");
        for (int engine = 0; engine < 4; engine++)
            reset_across_read(engine);
        reset_across_top_read();
        for (int engine = 0; engine < 4; engine++)
            back_to_back_reads(engine);
        again = new_header(old_list, {32'h01D, 32'd1});
        send_header(again);
        drain();
        expect_type(again, EVENT_HEADER_STORED, "header after the short core resets");
    endtask

    // Slow-core sweep
    // At any core clock period and phase, every ring access to a core-clock register must be performed with its own address, data and word, or refused.
    localparam int SWEEP_WINDOW = 16;
    localparam int SWEEP_GROUP = 8;
    localparam string SWEEP_PERIODS = "1.0667,1.3334,1.6,2.1334,3.2001,4.2668,5,8,8.5336,14,23.7,26.0,26.1,26.2,26.3,26.4,26.5,26.6,26.7,26.8,26.9,27.0,30,33,36,40,43.9,100,1000";

    real sweep_normal_period;
    int sweep_words = 256;
    bit [31:0] store_word[256];
    bit [31:0] store_pending[256][$];
    int store_writes = 0;
    int store_landed = 0;
    int store_refused = 0;
    bit store_sent[bit [31:0]];
    int discard_state = 0;
    int point_reads;
    int point_writes;
    int point_performed;
    int point_refused;
    int point_wrong;

    // Count of handshake violations that the monitors have seen, when they are built in
    function automatic string handshake_note(int mark);
        string note;
        note = "";
`ifdef TMU_MONITORS
        note = $sformatf(", %0d handshake violations", tmu_monitor_pkg::handshake_violations - mark);
`endif
        return note;
    endfunction

    function automatic int handshake_mark();
        int mark;
        mark = 0;
`ifdef TMU_MONITORS
        mark = tmu_monitor_pkg::handshake_violations;
`endif
        return mark;
    endfunction

    // Start a new core clock period at a chosen time after a rising ring_clk edge
    task automatic change_core_clock(real period, real offset_ns);
        clk_hold = 1;
        wait (clk_held);
        period_ns = period;
        @(posedge ring_clk);
        #(offset_ns);
        clk_hold = 0;
        wait (!clk_held);
    endtask

    function automatic void parse_periods(string text, ref real periods[$]);
        int first;
        first = 0;
        for (int index = 0; index <= text.len(); index++)
            if (index == text.len() || text.getc(index) == ",") begin
                if (index > first)
                    periods.push_back(text.substr(first, index - 1).atoreal());
                first = index + 1;
            end
    endfunction

    // Give every store write its own data, with the word's address in the low byte
    function automatic bit [31:0] next_store_data(bit [7:0] address);
        bit [31:0] data;
        store_writes++;
        data = {4'hC, 16'(store_writes), 4'h0, address};
        store_sent[data] = 1;
        return data;
    endfunction

    function automatic string describe_word(bit [31:0] word, bit [31:0] previous);
        string origin;
        if (word == 32'h3)
            origin = "the engine status word";
        else if (word == 0)
            origin = "zero";
        else if (word == 32'h2)
            origin = "an overflow state";
        else if (store_sent.exists(word))
            origin = $sformatf("the data of a write to word %0d", word[7:0]);
        else
            origin = "data that no access sent";
        if (word == previous)
            origin = {origin, ", the word of the access before"};
        return origin;
    endfunction

    task automatic count_access(bit write, bit [7:0] status);
        if (write)
            point_writes++;
        else
            point_reads++;
        if (status == RING_PERFORMED)
            point_performed++;
        else if (status == RING_REFUSED)
            point_refused++;
    endtask

    // Keep the read-back at the normal clock out of a point's counts
    int saved_counts[4];

    task automatic save_counts();
        saved_counts = '{point_reads, point_writes, point_performed, point_refused};
    endtask

    task automatic restore_counts();
        point_reads = saved_counts[0];
        point_writes = saved_counts[1];
        point_performed = saved_counts[2];
        point_refused = saved_counts[3];
    endtask

    // Print every wrong answer, also past the first ten that the model prints as failures
    task automatic sweep_wrong(string where, string access, string problem);
        string message;
        point_wrong++;
        message = $sformatf("slow core: wrong answer at %s: %s %s", where, access, problem);
        model.fail(message);
        if (model.errors > model.error_limit)
            $display("%s", message);
    endtask

    // Judge an engine access against the words that the store may hold
    // A refused write may take effect later, once, so its data stays possible until a read shows it or a performed write replaces it.
    task automatic judge_engine(tmu_frame frame, bit must_perform, string where, inout bit [31:0] previous);
        bit write;
        bit [15:0] address;
        bit [7:0] word_address;
        bit [31:0] data;
        bit [31:0] word;
        bit [7:0] status;
        int landed;
        string access;
        string problem;
        write = frame.bytes[0][6:5] == 2'(RING_WRITE);
        address = {frame.bytes[1], frame.bytes[2]};
        word_address = address[7:0];
        data = {frame.bytes[6], frame.bytes[5], frame.bytes[4], frame.bytes[3]};
        word = frame.read_data();
        status = frame.reply[11];
        access = write ? $sformatf("write of %h to %h", data, address) : $sformatf("read of %h", address);
        problem = "";
        count_access(write, status);

        if (status == RING_REFUSED) begin
            if (write) begin
                store_refused++;
                store_pending[word_address].push_back(data);
            end
            if (must_perform)
                problem = "refused at the normal core clock";
        end else if (status != RING_PERFORMED)
            problem = $sformatf("answered with status %h", status);
        else if (write) begin
            store_word[word_address] = data;
            store_pending[word_address].delete();
            previous = data;
        end else if (address == ENGINE_STATUS) begin
            if (word != 32'h3)
                problem = $sformatf("performed with %h (%s), expected 00000003", word, describe_word(word, previous));
            previous = word;
        end else if (address[15:8] == 8'h02) begin
            if ((word & ~32'h2) != 0)
                problem = $sformatf("performed with %h (%s), expected 00000000 or 00000002", word, describe_word(word, previous));
            previous = word;
        end else begin
            landed = -1;
            foreach (store_pending[word_address][index])
                if (store_pending[word_address][index] == word)
                    landed = index;
            if (landed >= 0) begin
                store_landed++;
                store_word[word_address] = word;
                store_pending[word_address].delete(landed);
            end else if (word != store_word[word_address])
                problem = $sformatf("performed with %h (%s), expected %h", word, describe_word(word, previous), store_word[word_address]);
            previous = word;
        end
        if (problem != "")
            sweep_wrong(where, access, problem);
    endtask

    // Judge an access to the top status register against the state of its discard bit
    // State 1 is set, 0 clear, and 2 set with a refused clear that may still take effect.
    task automatic judge_top(tmu_frame frame, bit must_perform, string where);
        bit write;
        bit [31:0] data;
        bit [31:0] word;
        bit [7:0] status;
        string access;
        string problem;
        write = frame.bytes[0][6:5] == 2'(RING_WRITE);
        data = {frame.bytes[6], frame.bytes[5], frame.bytes[4], frame.bytes[3]};
        word = frame.read_data();
        status = frame.reply[11];
        access = write ? $sformatf("write of %h", data) : "read";
        problem = "";
        count_access(write, status);

        if (status == RING_REFUSED) begin
            if (write && data[8] && discard_state == 1)
                discard_state = 2;
            if (must_perform)
                problem = "refused at the normal core clock";
        end else if (status != RING_PERFORMED)
            problem = $sformatf("answered with status %h", status);
        else if (write) begin
            if (data[8])
                discard_state = 0;
        end else if (word[31:9] != 0 || word[7:0] != 8'h0F)
            problem = $sformatf("performed with %h, expected 0000000F or 0000010F", word);
        else if (discard_state == 0 && word[8])
            problem = $sformatf("performed with %h, bit 8 set after a performed write cleared it", word);
        else if (discard_state == 1 && !word[8])
            problem = $sformatf("performed with %h, bit 8 clear with no clearing write sent before it", word);
        else if (discard_state == 2 && !word[8])
            discard_state = 0;
        if (problem != "")
            sweep_wrong(where, access, problem);
    endtask

    task automatic wait_frames(tmu_frame frames[$]);
        foreach (frames[index])
            wait_frame(frames[index], "slow-core frame");
    endtask

    // Read store words of engine 0 in frames one idle cycle apart and judge them
    task automatic read_store(int first, int count, string where);
        tmu_frame frames[$];
        bit [31:0] previous;
        for (int index = 0; index < count; index++) begin
            frames.push_back(new_frame(1, RING_READ, 16'(first + index), 0));
            ring_queue.push_back(frames[index]);
        end
        wait_frames(frames);
        previous = 0;
        foreach (frames[index])
            judge_engine(frames[index], 1, $sformatf("%s, word %0d", where, first + index), previous);
    endtask

    // Halt engine 0 and give every store word of the sweep its own data
    task automatic prepare_engine();
        tmu_frame frames[$];
        bit [31:0] previous;
        ring_write(1, ENGINE_CONTROL, 1, RING_PERFORMED);
        wait_halted(0);
        for (int index = 0; index < sweep_words; index++) begin
            frames.push_back(new_frame(1, RING_WRITE, 16'(index), next_store_data(8'(index))));
            ring_queue.push_back(frames[index]);
        end
        wait_frames(frames);
        previous = 0;
        foreach (frames[index])
            judge_engine(frames[index], 1, $sformatf("first write of word %0d", index), previous);
        read_store(0, sweep_words, "store read at the start");
    endtask

    task automatic prepare_top();
        tmu_frame frames[$];
        frames.push_back(new_frame(NODE_TOP, RING_WRITE, TOP_STATUS, 32'h300));
        frames.push_back(new_frame(NODE_TOP, RING_READ, TOP_STATUS, 0));
        foreach (frames[index])
            ring_queue.push_back(frames[index]);
        wait_frames(frames);
        discard_state = 0;
        foreach (frames[index])
            judge_top(frames[index], 1, "start");
    endtask

    // One point of the engine sweep: a mix of store writes and reads of status, store and overflow state
    // The first half of the frames are one idle cycle apart, and the rest have gaps of up to 24 cycles.
    task automatic engine_point(real period, real offset, int count, bit must_perform, string label, output int read_back_wrong);
        tmu_frame frames[$];
        tmu_frame frame;
        bit [7:0] base;
        bit [7:0] address;
        bit [31:0] previous;
        int pick;
        int wrong;
        base = 8'(random.below(sweep_words / SWEEP_WINDOW) * SWEEP_WINDOW);
        change_core_clock(period, offset);

        // Send the mix
        for (int index = 0; index < count; index++) begin
            pick = random.below(100);
            address = base + 8'(random.below(SWEEP_WINDOW));
            if (pick < 30)
                frame = new_frame(1, RING_WRITE, {8'h00, address}, next_store_data(address));
            else if (pick < 65)
                frame = new_frame(1, RING_READ, {8'h00, address}, 0);
            else if (pick < 85)
                frame = new_frame(1, RING_READ, ENGINE_STATUS, 0);
            else
                frame = new_frame(1, RING_READ, ENGINE_OVERFLOW + 16'(random.below(256)), 0);
            if (index >= count / 2)
                frame.gap = 1 + random.below(24);
            frames.push_back(frame);
            ring_queue.push_back(frame);
        end
        wait_frames(frames);
        previous = 0;
        foreach (frames[index])
            judge_engine(frames[index], must_perform, $sformatf("%s, access %0d", label, index), previous);

        // Read the window back at the normal clock, once the last request has settled
        change_core_clock(sweep_normal_period, 0.5 * RING_PERIOD_NS);
        repeat (20)
            @(negedge ring_clk);
        wrong = point_wrong;
        save_counts();
        read_store(base, SWEEP_WINDOW, $sformatf("%s, read-back", label));
        restore_counts();
        read_back_wrong = point_wrong - wrong;
    endtask

    // One point of the top sweep: groups of reads and clearing writes, each after a lone second posting beat sets bit 8
    task automatic top_point(real period, real offset, int count, bit must_perform, string label, output int read_back_wrong);
        tmu_frame frames[$];
        tmu_frame frame;
        tmu_request beat;
        int sent;
        int group;
        int wrong;
        change_core_clock(period, offset);
        sent = 0;
        while (sent < count) begin
            beat = new_posting(list_of_engine(0), 0, 0);
            beat.shape = SHAPE_SECOND_ONLY;
            send_posting(beat);
            wait_sent(1000);
            wait_cycles(4);
            discard_state = 1;

            // Send a group of reads and writes with every clear pattern
            group = count - sent < SWEEP_GROUP ? count - sent : SWEEP_GROUP;
            frames.delete();
            for (int index = 0; index < group; index++) begin
                if (random.chance(50))
                    frame = new_frame(NODE_TOP, RING_READ, TOP_STATUS, 0);
                else
                    frame = new_frame(NODE_TOP, RING_WRITE, TOP_STATUS, {16'(random.next()), 6'd0, 2'(random.below(4)), 8'(random.next())});
                frames.push_back(frame);
                ring_queue.push_back(frame);
            end
            wait_frames(frames);
            foreach (frames[index])
                judge_top(frames[index], must_perform, $sformatf("%s, access %0d", label, sent + index));
            sent += group;

            // Let a late answer or a late clear land before bit 8 is set again
            wait_cycles(6);
            repeat (4)
                @(negedge ring_clk);
        end

        // Read back, clear and read again at the normal clock
        change_core_clock(sweep_normal_period, 0.5 * RING_PERIOD_NS);
        repeat (20)
            @(negedge ring_clk);
        wrong = point_wrong;
        save_counts();
        frames.delete();
        frames.push_back(new_frame(NODE_TOP, RING_READ, TOP_STATUS, 0));
        frames.push_back(new_frame(NODE_TOP, RING_WRITE, TOP_STATUS, 32'h300));
        frames.push_back(new_frame(NODE_TOP, RING_READ, TOP_STATUS, 0));
        foreach (frames[index])
            ring_queue.push_back(frames[index]);
        wait_frames(frames);
        foreach (frames[index])
            judge_top(frames[index], 1, $sformatf("%s, read-back %0d", label, index));
        restore_counts();
        read_back_wrong = point_wrong - wrong;
    endtask

    // Sweep the core clock over periods and phases against the ring clock
    // The start-up runs at the normal period, because at a slow core clock every core-clock access may be refused and the image could not be loaded.
    task automatic test_slow_core();
        string text;
        string name;
        string label;
        real periods[$];
        real offset;
        real longest_performed;
        real shortest_refused;
        int phases;
        int accesses;
        int node;
        int read_back_wrong;
        int mark;
        int total_accesses;
        int total_performed;
        int total_refused;
        int total_wrong;
        bit all_performed;
        bit all_refused;
        bit must_perform;
        sweep_normal_period = period_ns;
        text = SWEEP_PERIODS;
        phases = 4;
        accesses = 48;
        node = 1;
        void'($value$plusargs("slow_core_periods=%s", text));
        void'($value$plusargs("slow_core_phases=%d", phases));
        void'($value$plusargs("slow_core_accesses=%d", accesses));
        void'($value$plusargs("slow_core_node=%d", node));
        void'($value$plusargs("slow_core_words=%d", sweep_words));
        parse_periods(text, periods);
        if (periods.size() == 0 || phases < 1 || accesses < 1 || (node != NODE_TOP && node != 1)
            || sweep_words < SWEEP_WINDOW || sweep_words > 256 || sweep_words % SWEEP_WINDOW != 0)
            stop_with_failure($sformatf("slow core: cannot run periods '%s', %0d phases, %0d accesses, %0d store words at node %0d",
                                        text, phases, accesses, sweep_words, node));
        name = node == NODE_TOP ? "top" : "engine 0";
        $display("slow core: %s, %0d periods, %0d phases, %0d accesses a point", name, periods.size(), phases, accesses);

        // Bring the registers to known words at the normal clock
        point_wrong = 0;
        if (node == NODE_TOP)
            prepare_top();
        else
            prepare_engine();
        if (point_wrong != 0)
            stop_with_failure("slow core: registers not ready at the normal clock");

        // Run every period at every phase
        total_accesses = 0;
        total_performed = 0;
        total_refused = 0;
        total_wrong = 0;
        longest_performed = -1.0;
        shortest_refused = -1.0;
        foreach (periods[period_index]) begin
            all_performed = 1;
            all_refused = 1;
            must_perform = periods[period_index] <= sweep_normal_period * 1.01;
            for (int phase = 0; phase < phases; phase++) begin
                offset = RING_PERIOD_NS * (phase + 0.3) / phases;
                label = $sformatf("%s at %0.4f ns, phase %0d of %0d (%0.2f ns)", name, periods[period_index], phase + 1, phases, offset);
                point_reads = 0;
                point_writes = 0;
                point_performed = 0;
                point_refused = 0;
                point_wrong = 0;
                mark = handshake_mark();
                if (node == NODE_TOP)
                    top_point(periods[period_index], offset, accesses, must_perform, label, read_back_wrong);
                else
                    engine_point(periods[period_index], offset, accesses, must_perform, label, read_back_wrong);

                $display("slow core: %s: %0d accesses (%0d reads, %0d writes), %0d performed, %0d refused, %0d wrong, read-back at the normal clock %0d wrong%s",
                         label, point_reads + point_writes, point_reads, point_writes, point_performed, point_refused,
                         point_wrong - read_back_wrong, read_back_wrong, handshake_note(mark));
                total_accesses += point_reads + point_writes;
                total_performed += point_performed;
                total_refused += point_refused;
                total_wrong += point_wrong;
                if (point_performed != point_reads + point_writes || point_wrong != 0)
                    all_performed = 0;
                if (point_performed != 0)
                    all_refused = 0;
            end
            if (all_performed && periods[period_index] > longest_performed)
                longest_performed = periods[period_index];
            if (all_refused && (shortest_refused < 0.0 || periods[period_index] < shortest_refused))
                shortest_refused = periods[period_index];
        end

        // Read the whole store back at the normal clock
        if (node != NODE_TOP) begin
            point_wrong = 0;
            read_store(0, sweep_words, "store read at the end");
            $display("slow core: store of engine 0 read back at the normal clock, %0d words, %0d wrong, %0d of %0d refused writes seen to take effect later, %0d writes sent",
                     sweep_words, point_wrong, store_landed, store_refused, store_writes);
            total_wrong += point_wrong;
        end

        $display("slow core: %s, %0d accesses, %0d performed, %0d refused, %0d wrong", name, total_accesses, total_performed, total_refused, total_wrong);
        if (longest_performed < 0.0)
            $display("slow core: no period with every access performed");
        else
            $display("slow core: longest period with every access performed %0.4f ns", longest_performed);
        if (shortest_refused < 0.0)
            $display("slow core: no period with every access refused");
        else
            $display("slow core: shortest period with every access refused %0.4f ns", shortest_refused);
    endtask

    // Core reset with a ring reset in the order of the Interface document, section Resets
    // Either the ring reset lies inside the core reset and rst_n rises 12 ring_clk cycles after it ends, which is 4 cycles after ring_rst_n rises, or it starts 12 cycles after rst_n rises, while the engines clear their lists.
    localparam int RESET_SPACING = 12;

    task automatic ordered_resets(bit ring_reset_inside);
        realtime ring_released;
        realtime core_released;
        longint core_cycle;
        int waited;
        waited = 0;
        do begin
            @(negedge clk);
            if (++waited > 10000)
                stop_with_failure("request ports never ready before the ordered resets");
        end while (hdr_ready !== 1'b1 || post_ready !== 1'b1);
        #(period_ns * 0.2);
        rst_n = 0;
        core_reset_count = 0;
        release_cycle = 0;
        core_reset_state = 1;
        repeat (3)
            @(negedge ring_clk);

        // Apply the ring reset inside the core reset, and end the core reset at the spacing after it
        if (ring_reset_inside) begin
            #(RING_PERIOD_NS * 0.37);
            ring_rst_n = 0;
            repeat (5)
                @(negedge ring_clk);
            ring_release_pending = 1;
            wait (ring_rst_n === 1'b1);
            ring_released = $realtime;
            #((4 + RESET_SPACING) * RING_PERIOD_NS);
        end
        @(negedge clk);
        #(period_ns * 0.45);
        rst_n = 1;
        core_released = $realtime;
        core_cycle = cycle;
        if (ring_reset_inside) begin
            $display("ring reset: rst_n rose %0.1f ns after the end of a ring reset inside the core reset",
                     core_released - ring_released - 4 * RING_PERIOD_NS);
        end else begin
            // Start the ring reset at the spacing after the core reset, while the engines clear their lists
            #(RESET_SPACING * RING_PERIOD_NS);
            @(negedge ring_clk);
            #(RING_PERIOD_NS * 0.37);
            ring_rst_n = 0;
            $display("ring reset: ring reset %0.1f ns (%0d clk cycles) after rst_n rose", $realtime - core_released, cycle - core_cycle);
            if (cycle - core_cycle >= 256)
                bench_fail("ring reset after the list clearing can have ended");
            repeat (5)
                @(negedge ring_clk);
            ring_release_pending = 1;
            wait (ring_rst_n === 1'b1);
            repeat (5)
                @(negedge ring_clk);
        end
    endtask

    // Clear halt after the ordered resets and read core-clock registers of every node
    // Each performed core-clock access toggles its node's request once, and a ring reset inside a core reset clears every request. One read of each engine and an odd count at the top then leave every request high for the next pass.
    task automatic after_ordered_resets(int reads, bit top_odd);
        tmu_frame frames[$];
        bit [31:0] data;
        bit [31:0] expected;
        bit [15:0] address;
        int top_reads;
        int waited;

        // Check every engine halted, then clear halt and poll the top status
        ring_read(NODE_TOP, TOP_STATUS, data, RING_PERFORMED);
        if (data != 32'h0000_0000)
            bench_fail($sformatf("top status %h after the ordered resets, expected every engine halted", data));
        set_halt(0);
        top_reads = 1;
        do begin
            ring_read(NODE_TOP, TOP_STATUS, data, RING_PERFORMED);
            if (++top_reads > 100)
                stop_with_failure($sformatf("engines not running after the ordered resets, top status %h", data));
        end while (data[3:0] != 4'hF);
        if (top_odd && top_reads % 2 == 0)
            ring_read(NODE_TOP, TOP_STATUS, data, RING_PERFORMED);
        if (data != 32'h0000_000F)
            bench_fail($sformatf("top status %h after the ordered resets, expected 0000000f", data));
        waited = 0;
        while (core_reset_state != 0) begin
            @(negedge clk);
            if (++waited > 5000)
                stop_with_failure("request ports never ready after the ordered resets");
        end

        // Read the status and then a store word of every engine, one idle cycle apart
        for (int index = 0; index < 4 * reads; index++) begin
            if (index < 4)
                address = ENGINE_STATUS;
            else
                address = 16'(random.below(image_length));
            frames.push_back(new_frame(index % 4 + 1, RING_READ, address, 0));
            ring_queue.push_back(frames[index]);
        end
        wait_frame(frames[frames.size() - 1]);
        foreach (frames[index]) begin
            address = {frames[index].bytes[1], frames[index].bytes[2]};
            expected = address == ENGINE_STATUS ? 32'h2 : image_words[address[7:0]];
            if (frames[index].reply[11] != RING_PERFORMED || frames[index].read_data() != expected)
                bench_fail($sformatf("engine %0d read of %h after the ordered resets: status %h, word %h, expected performed with %h",
                                     index % 4, address, frames[index].reply[11], frames[index].read_data(), expected));
        end
    endtask

    task automatic test_ring_reset();
        bit [9:0] lists[$];
        bit [9:0] kept;
        bit [31:0] data;
        tmu_frame cut;
        tmu_frame first;
        tmu_request request;
        distinct_lists(lists, 4);
        kept = lists[0];

        // Receives that must survive
        for (int index = 0; index < 4; index++)
            send_posting(new_posting(kept, {32'hCEE9, 32'(index)}, 0));
        drain();

        // Traffic and a frame cut by the reset
        $display("ring reset: traffic, then a ring reset across a frame");
        send_pairs(lists, 600, 3, 6, 10, 5, 0);
        wait_cycles(200);
        cut = new_frame(NODE_TOP, RING_READ, TOP_IDENTIFIER, 0);
        ring_queue.push_back(cut);
        while (!(ring_sending && ring_current == cut))
            @(negedge ring_clk);
        repeat (5)
            @(negedge ring_clk);
        #(RING_PERIOD_NS * 0.37);
        ring_rst_n = 0;
        repeat (5)
            @(negedge ring_clk);
        first = new_frame(NODE_TOP, RING_READ, TOP_IDENTIFIER, 0);
        ring_queue.push_front(first);
        ring_release_pending = 1;
        wait_frame(first, "frame that started in the first ring_clk cycle after the ring reset", 0);
        if (first.done && (first.read_data() != 32'h544D_5530 || first.reply[11] != RING_PERFORMED))
            bench_fail("frame in the first cycle after the ring reset was not answered");
        if (cut.done || !cut.dropped)
            bench_fail("frame cut by the ring reset came back");

        // Engines halt and the ports stop
        for (int engine = 0; engine < 4; engine++) begin
            wait_halted(engine);
            ring_read(engine + 1, ENGINE_CONTROL, data, RING_PERFORMED);
            if (data[0] != 1)
                bench_fail($sformatf("engine %0d halt bit clear after the ring reset", engine));
        end
        ring_read(NODE_TOP, TOP_STATUS, data, RING_PERFORMED);
        if (data[3:0] != 0)
            bench_fail($sformatf("top status %h with every engine halted", data));
        for (int index = 0; index < 64; index++) begin
            @(negedge clk);
            if (hdr_ready !== 1'b0 || post_ready !== 1'b0)
                bench_fail("request port ready with the engines halted");
        end
        $display("ring reset: engines halted with %0d requests open and %0d queued", model.open_count,
                 header_queue.size() + posting_queue.size());

        // Clear halt and carry on
        set_halt(0);
        wait_running();
        for (int index = 0; index < 4; index++) begin
            request = new_header(kept, {32'hCEE9, 32'(index)});
            send_header(request);
        end
        drain();
        expect_type(request, EVENT_HEADER_MATCHED, "header against a receive posted before the ring reset");

        // Apply ring resets at the end of a core reset, after the ring has carried core-clock accesses
        // The first pass meets each node's request in whatever phase the run left it, and the next two meet it high.
        $display("ring reset: core resets with ring resets in the allowed order");
        for (int pass = 0; pass < 3; pass++) begin
            send_posting(new_posting(lists[1], {32'h0DE5, 32'(pass)}, 0));
            settle();
            ordered_resets(pass < 2);
            after_ordered_resets(pass < 2 ? 1 : 2, pass < 2);
            request = new_header(lists[1], {32'h0DE5, 32'(pass)});
            send_header(request);
            settle();
            expect_type(request, EVENT_HEADER_STORED, "header after the ordered resets against a receive posted before them");
        end
        send_pairs(lists, 60, 3, 6, 10, 5, 0);
        drain();
    endtask

    // Run one test
    initial begin
        int monitor_violations;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("image=%s", image_path));
        random = new(seed);
        ready_random = new(seed + 1000);
        $display("test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
        start_up(test_name == "trap" ? SELFCHECK_IMAGE : image_path);
        case (test_name)
            "workload": test_workload();
            "mixed": test_mixed();
            "overflow": test_overflow();
            "deep": test_deep();
            "posting_burst": test_posting_burst();
            "engine_burst": test_engine_burst();
            "back_pressure": test_back_pressure();
            "ring": test_ring();
            "trap": test_trap();
            "core_reset": test_core_reset();
            "ring_reset": test_ring_reset();
            "handovers": wait_buffer_handovers();
            "handover_aligned": test_handover_aligned();
            "header_reserve": test_header_reserve();
            "slow_core": test_slow_core();
            default: bench_fail($sformatf("unknown test %s", test_name));
        endcase

        // Append the slow-core sweep to another test
        if (test_name != "slow_core" && $test$plusargs("with_slow_core"))
            test_slow_core();

        // Final checks
        model.check_drained();
        model.summary();
        $display("cycles %0d, ring frames %0d, lone second beats %0d, replaced first beats %0d",
                 cycle, ring_frames_checked, lone_second_count, double_first_count);
        monitor_violations = 0;
`ifdef TMU_MONITORS
        monitor_violations = tmu_monitor_pkg::report();
`endif
        if (model.errors == 0 && monitor_violations == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors, %0d monitor violations", model.errors, monitor_violations);
        $finish;
    end

endmodule
