// Testbench monitors bound into the RTL

`timescale 1ns/1ps

`include "tmu_threads.vh"

package tmu_monitor_pkg;

    localparam int LENGTHS = 16;

    // Append phase at done
    int append_engines = 0;
    longint append_checked = 0;
    int append_violations = 0;

    // Releases that meet their next request in flight
    int dispatchers = 0;
    longint next_releases = 0;
    longint crossings = 0;
    longint crossing_postings = 0;
    int list_posting_crossings [1024];
    int crossing_violations = 0;

    // Header hand-overs through the wait buffer
    longint handovers = 0;
    longint handovers_direct = 0;
    int handover_longest = 0;
    int handover_lengths [LENGTHS];
    int handover_violations = 0;
    int release_burst = 0;

    // Event instructions that found no event space and issue again a turn later
    int event_engines = 0;
    longint event_instructions = 0;
    longint event_retries = 0;

    // Wait-buffer ports and the header reserve
    typedef struct {
        real at_ns;
        longint reads;
        longint writes;
        longint requests;
        longint queued;
        longint waited;
    } port_sample;

    int port_monitors = 0;
    longint port_cycles = 0;
    longint port_reads = 0;
    longint port_writes = 0;
    longint port_requests = 0;
    longint port_queued = 0;
    longint port_waited = 0;
    int fewest_free = 128;
    longint reserve_cycles = 0;
    longint reserve_headers = 0;
    int reserve_violations = 0;

    // The testbench samples the ports over its traffic and then names the window
    bit port_sampling = 0;
    port_sample port_samples[$];
    real window_start_ns = 0.0;
    real window_end_ns = -1.0;
    int window_violations = 0;

    // Ring handshakes between a ring node and its core side
    int handshake_nodes = 0;
    longint handshake_requests = 0;
    longint handshake_starts = 0;
    longint handshake_answers = 0;
    int handshake_violations = 0;

    function automatic int violations();
        return append_violations + handover_violations + crossing_violations + handshake_violations
               + reserve_violations + window_violations;
    endfunction

    // Find the first sample at or after a time, or -1
    function automatic int sample_at(real at_ns);
        foreach (port_samples[index])
            if (port_samples[index].at_ns > at_ns - 0.001)
                return index;
        return -1;
    endfunction

    // Print the port use over the window, from the samples at its two ends
    function automatic void report_window();
        int first;
        int last;
        longint cycles;
        longint requests;
        port_sample start;
        port_sample finish;
        first = sample_at(window_start_ns);
        last = sample_at(window_end_ns);
        if (first < 0 || last <= first || port_samples[first].at_ns > window_start_ns + 0.001
            || port_samples[last].at_ns > window_end_ns + 0.001) begin
            window_violations++;
            $error("wait_buffer: the samples (%0d, from %0.1f ns) do not cover the window %0.1f to %0.1f ns",
                   port_samples.size(), port_samples.size() == 0 ? 0.0 : port_samples[0].at_ns, window_start_ns, window_end_ns);
            return;
        end
        start = port_samples[first];
        finish = port_samples[last];
        cycles = longint'(last - first);
        requests = finish.requests - start.requests;
        $display("MONITOR wait_buffer window %0.1f to %0.1f ns: %0d cycles, %0d reads, %0d writes, %0d requests, %0d through an engine queue, %0d through a wait queue",
                 window_start_ns, window_end_ns, cycles, finish.reads - start.reads, finish.writes - start.writes,
                 requests, finish.queued - start.queued, finish.waited - start.waited);
        $display("FIGURE wait_read_use %0.3f", real'(finish.reads - start.reads) / real'(cycles));
        $display("FIGURE wait_write_use %0.3f", real'(finish.writes - start.writes) / real'(cycles));
        $display("FIGURE queued_share %0.3f", requests == 0 ? 0.0 : real'(finish.queued - start.queued) / real'(requests));
        $display("FIGURE buffered_share %0.3f", requests == 0 ? 0.0
                 : real'(finish.queued - start.queued + finish.waited - start.waited) / real'(requests));
    endfunction

    // Print every monitor's count, and return the violations
    function automatic int report();
        string lengths;
        if (handshake_nodes == 0)
            $display("MONITOR ring_handshake not bound");
        else
            $display("MONITOR ring_handshake %0d requests, %0d core accesses and %0d answers taken as performed at %0d nodes, %0d violations",
                     handshake_requests, handshake_starts, handshake_answers, handshake_nodes, handshake_violations);
        if (append_engines == 0)
            $display("MONITOR append_phase not bound");
        else
            $display("MONITOR append_phase checked %0d done issues in %0d engines, %0d violations",
                     append_checked, append_engines, append_violations);
        if (port_monitors == 0) begin
            $display("MONITOR wait_buffer not bound");
            if (window_end_ns >= 0.0) begin
                window_violations++;
                $error("wait_buffer: a window was set, but no monitor counted the ports");
            end
        end else begin
            $display("MONITOR wait_buffer %0d reads and %0d writes in %0d cycles, %0d requests, %0d through an engine queue, %0d through a wait queue",
                     port_reads, port_writes, port_cycles, port_requests, port_queued, port_waited);
            $display("MONITOR header_reserve fewest free slots %0d, %0d cycles at the reserve with a posting at its station, %0d headers placed in those cycles, %0d violations",
                     fewest_free, reserve_cycles, reserve_headers, reserve_violations);
            if (window_end_ns >= 0.0)
                report_window();
        end
        if (dispatchers == 0) begin
            $display("MONITOR release_crossing not bound");
            $display("MONITOR handover not bound");
            return violations();
        end
        $display("MONITOR release_crossing %0d of %0d next requests were in flight at their thread's release (%0d postings, %0d headers), %0d violations",
                 crossings, next_releases, crossing_postings, crossings - crossing_postings, crossing_violations);
        lengths = "";
        for (int length = 0; length < LENGTHS; length++)
            if (handover_lengths[length] != 0)
                lengths = {lengths, $sformatf(" %0d:%0d", length, handover_lengths[length])};
        $display("MONITOR handover %0d header hand-overs through the wait buffer, longest %0d cycles, %0d violations (cycles:count%s)",
                 handovers, handover_longest, handover_violations, lengths);
        $display("MONITOR release_burst at most %0d releases in 8 consecutive cycles", release_burst);
        if (event_engines == 0)
            $display("MONITOR event_space not bound");
        else
            $display("MONITOR event_space %0d of %0d event instructions in %0d engines found no event space and issue again",
                     event_retries, event_instructions, event_engines);
        if (handovers_direct != 0)
            $display("MONITOR handover %0d header hand-overs loaded without a wait-buffer read, not in the figure", handovers_direct);
        if (handovers != 0)
            $display("FIGURE handover_max_cycles %0d", handover_longest);
        return violations();
    endfunction

endpackage

// Done never issues in phase 2 of an append
module tmu_append_phase_monitor (
    input wire clk,
    input wire rst_n,
    input wire issue,
    input wire done,
    input wire [1:0] phase
);

    int forbidden = 2;

    initial begin
        void'($value$plusargs("append_phase_forbidden=%d", forbidden));
        tmu_monitor_pkg::append_engines++;
    end

    always @(posedge clk) begin
        if (rst_n === 1'b1 && issue === 1'b1 && done === 1'b1) begin
            tmu_monitor_pkg::append_checked++;
            if ($isunknown(phase) || phase == 2'(forbidden)) begin
                tmu_monitor_pkg::append_violations++;
                $error("append_phase: done issued with the append phase at %b in %m", phase);
            end
        end
    end

endmodule

// Event instructions held back by a full event buffer, which also holds back their release
module tmu_event_space_monitor (
    input wire clk,
    input wire rst_n,
    input wire event_instruction,
    input wire event_space
);

    initial
        tmu_monitor_pkg::event_engines++;

    always @(posedge clk)
        if (rst_n === 1'b1 && event_instruction === 1'b1) begin
            tmu_monitor_pkg::event_instructions++;
            if (event_space !== 1'b1)
                tmu_monitor_pkg::event_retries++;
        end

endmodule

// Release crossings and header hand-overs, seen from the lock entries
module tmu_dispatcher_monitor #(
    parameter THREADS = 6,
    localparam ENTRIES = 4 * THREADS
) (
    input wire clk,
    input wire checks_off,

    // Lock entries
    input wire [ENTRIES - 1:0] release_hit,
    input wire [3:0] release_next,
    input wire [1:0] lock_pending [0:ENTRIES - 1],
    input wire [7:0] lock_list [0:ENTRIES - 1],

    // Requests sent to a thread
    input wire direct,
    input wire case_next,
    input wire [ENTRIES - 1:0] hit,
    input wire use_posting,
    input wire grant_refill,
    input wire [4:0] refill_index,
    input wire pop_posting,

    // Hand-overs as the RTL assertion sees them
    input wire [ENTRIES - 1:0] handover_start,
    input wire [ENTRIES - 1:0] handover_done,
    input wire read_valid,
    input wire [1:0] read_engine,
    input wire [2:0] read_thread,
    input wire read_beat,

    // Engine pins
    input wire [3:0] rel_valid,
    input wire [11:0] rel_thread,
    input wire [3:0] disp_valid,
    input wire [3:0] disp_beat,
    input wire [11:0] disp_thread
);

    int crossing_limit = -1;
    int handover_limit = 8;

    initial begin
        void'($value$plusargs("release_crossing_limit=%d", crossing_limit));
        void'($value$plusargs("handover_limit_cycles=%d", handover_limit));
        tmu_monitor_pkg::dispatchers++;
    end

    longint cycle = 0;
    bit [ENTRIES - 1:0] next_posting = '0;
    bit [ENTRIES - 1:0] released_at_pins = '0;
    bit [ENTRIES - 1:0] open = '0;
    bit [ENTRIES - 1:0] loaded = '0;
    bit [ENTRIES - 1:0] through_read = '0;
    bit [ENTRIES - 1:0] late = '0;
    longint start_cycle [ENTRIES];
    int recent_releases [8] = '{default: 0};

    function automatic bit pin_release(int entry);
        int engine;
        engine = entry / THREADS;
        return rel_valid[engine] === 1'b1 && rel_thread[engine * 3 +: 3] == 3'(entry % THREADS);
    endfunction

    function automatic bit pin_request(int entry);
        int engine;
        engine = entry / THREADS;
        return disp_valid[engine] === 1'b1 && disp_beat[engine] === 1'b0 && disp_thread[engine * 3 +: 3] == 3'(entry % THREADS);
    endfunction

    always @(posedge clk) begin
        int engine;
        int length;
        int burst;
        cycle++;
        if (checks_off !== 1'b0) begin
            open = '0;
            loaded = '0;
            late = '0;
            released_at_pins = '0;
        end else begin
            // Find the most releases in 8 cycles
            recent_releases[cycle % 8] = $countones(release_hit);
            burst = 0;
            foreach (recent_releases[index])
                burst += recent_releases[index];
            if (burst > tmu_monitor_pkg::release_burst)
                tmu_monitor_pkg::release_burst = burst;

            for (int entry = 0; entry < ENTRIES; entry++) begin
                engine = entry / THREADS;

                // Count the releases whose next request had not reached the thread
                if (release_hit[entry] && lock_pending[entry] == 2'd2) begin
                    tmu_monitor_pkg::next_releases++;
                    if (!release_next[engine]) begin
                        tmu_monitor_pkg::crossings++;
                        if (next_posting[entry]) begin
                            tmu_monitor_pkg::crossing_postings++;
                            tmu_monitor_pkg::list_posting_crossings[{lock_list[entry], 2'(engine)}]++;
                        end
                        if (crossing_limit >= 0 && tmu_monitor_pkg::crossings > longint'(crossing_limit)) begin
                            tmu_monitor_pkg::crossing_violations++;
                            $error("release_crossing: release of engine %0d thread %0d met its next request in flight, more than the limit of %0d",
                                   engine, entry % THREADS, crossing_limit);
                        end
                    end
                end

                // Note the kind of the latest request sent to the thread
                if (direct && case_next && hit[entry])
                    next_posting[entry] = use_posting;
                else if (grant_refill && refill_index == 5'(entry))
                    next_posting[entry] = pop_posting;

                // Close a hand-over at the engine's request input, one station after the load
                if (loaded[entry]) begin
                    loaded[entry] = 0;
                    open[entry] = 0;
                    length = int'(cycle - start_cycle[entry]);
                    if (!pin_request(entry)) begin
                        tmu_monitor_pkg::handover_violations++;
                        $error("handover: engine %0d thread %0d was loaded, but its request input shows no first beat a cycle later", engine, entry % THREADS);
                    end else if (through_read[entry]) begin
                        tmu_monitor_pkg::handovers++;
                        tmu_monitor_pkg::handover_lengths[length < tmu_monitor_pkg::LENGTHS ? length : tmu_monitor_pkg::LENGTHS - 1]++;
                        if (length > tmu_monitor_pkg::handover_longest)
                            tmu_monitor_pkg::handover_longest = length;
                    end else
                        tmu_monitor_pkg::handovers_direct++;
                    if (length > handover_limit && !late[entry]) begin
                        tmu_monitor_pkg::handover_violations++;
                        $error("handover: header hand-over to engine %0d thread %0d took %0d cycles, limit %0d", engine, entry % THREADS, length, handover_limit);
                    end
                    late[entry] = 0;
                end

                // Open a hand-over at the release that the engine's release register showed a cycle before
                if (handover_start[entry]) begin
                    if (!released_at_pins[entry]) begin
                        tmu_monitor_pkg::handover_violations++;
                        $error("handover: engine %0d thread %0d starts a hand-over with no release at its pins a cycle before", engine, entry % THREADS);
                    end
                    open[entry] = 1;
                    start_cycle[entry] = cycle - 1;
                end

                // Mark the load, from a wait-buffer read or a lookup
                if (open[entry] && handover_done[entry]) begin
                    loaded[entry] = 1;
                    through_read[entry] = read_valid && read_engine == 2'(engine) && read_thread == 3'(entry % THREADS) && !read_beat;
                end

                // Fail a hand-over as soon as it can no longer meet the limit, and keep it open to measure it
                if (open[entry] && !loaded[entry] && !late[entry] && cycle + 2 - start_cycle[entry] > longint'(handover_limit)) begin
                    tmu_monitor_pkg::handover_violations++;
                    $error("handover: header hand-over to engine %0d thread %0d cannot reach its request input within %0d cycles", engine, entry % THREADS, handover_limit);
                    late[entry] = 1;
                end

                released_at_pins[entry] = pin_release(entry);
            end
        end
    end

endmodule

// Wait-buffer port use, and postings kept out of the header reserve
module tmu_wait_buffer_monitor (
    input wire clk,
    input wire checks_off,
    input wire read_enable,
    input wire write_enable,
    input wire go,
    input wire use_posting,
    input wire append_wait,
    input wire append_queue,
    input wire posting_valid,
    input wire posting_room,
    input wire [7:0] free_count
);

    int reserve = 32;

    initial begin
        void'($value$plusargs("header_reserve_slots=%d", reserve));
        tmu_monitor_pkg::port_monitors++;
    end

    always @(posedge clk) begin
        if (checks_off === 1'b0) begin
            tmu_monitor_pkg::port_cycles++;
            if (read_enable === 1'b1)
                tmu_monitor_pkg::port_reads++;
            if (write_enable === 1'b1)
                tmu_monitor_pkg::port_writes++;
            if (go === 1'b1) begin
                tmu_monitor_pkg::port_requests++;
                if (append_queue === 1'b1)
                    tmu_monitor_pkg::port_queued++;
                if (append_wait === 1'b1)
                    tmu_monitor_pkg::port_waited++;
            end
            if (int'(free_count) < tmu_monitor_pkg::fewest_free)
                tmu_monitor_pkg::fewest_free = int'(free_count);

            // Count the cycles at the reserve, and check that no posting takes a slot of it
            if (posting_valid === 1'b1 && posting_room !== 1'b1) begin
                tmu_monitor_pkg::reserve_cycles++;
                if (go === 1'b1 && use_posting !== 1'b1 && (append_wait === 1'b1 || append_queue === 1'b1))
                    tmu_monitor_pkg::reserve_headers++;
            end
            if (go === 1'b1 && use_posting === 1'b1 && (append_wait === 1'b1 || append_queue === 1'b1)
                && int'(free_count) < reserve + 2) begin
                tmu_monitor_pkg::reserve_violations++;
                $error("header_reserve: a posting took two slots with %0d free, which leaves less than the reserve of %0d", free_count, reserve);
            end
            if (tmu_monitor_pkg::port_sampling)
                tmu_monitor_pkg::port_samples.push_back('{$realtime, tmu_monitor_pkg::port_reads, tmu_monitor_pkg::port_writes,
                                                         tmu_monitor_pkg::port_requests, tmu_monitor_pkg::port_queued,
                                                         tmu_monitor_pkg::port_waited});
        end
    end

endmodule

// Every answer that a ring node takes as performed comes from a core access of its own request
// Request numbers follow the request through copies of both synchronizers, so the check sees which request each access and acknowledge belongs to.
// With four phases a request and its acknowledge are each a rise, and with two phases (TWO_PHASE) each change is one.
module tmu_handshake_monitor #(
    parameter string NODE = "node",
    parameter bit TWO_PHASE = 0
) (
    input wire ring_clk,
    input wire clk,
    input wire request,
    input wire acknowledge,
    input wire start,
    input wire taken
);

    longint request_number = 0;
    longint core_first = 0;
    longint core_second = 0;
    longint started = 0;
    longint access_number = 0;
    longint acknowledge_number = 0;
    longint ring_first = 0;
    longint ring_second = 0;
    longint answered = 0;
    logic request_seen = 1'b0;
    logic acknowledge_seen = 1'b0;

    initial
        tmu_monitor_pkg::handshake_nodes++;

    // Tell a new request or acknowledge, a rise or with two phases a change between known values
    function automatic bit is_new(logic now, logic previous);
        return TWO_PHASE ? now !== previous && !$isunknown({now, previous}) : now === 1'b1 && previous !== 1'b1;
    endfunction

    // Number each request
    always @(request) begin
        if (is_new(request, request_seen)) begin
            request_number++;
            tmu_monitor_pkg::handshake_requests++;
        end
        request_seen = request;
    end

    // Follow the request into the core clock and number each access
    always @(posedge clk) begin
        if (start === 1'b1) begin
            tmu_monitor_pkg::handshake_starts++;
            if (core_second == 0) begin
                tmu_monitor_pkg::handshake_violations++;
                $error("ring_handshake: %s core access started with no request in its synchronizer", NODE);
            end else if (core_second == started) begin
                tmu_monitor_pkg::handshake_violations++;
                $error("ring_handshake: %s core access started twice for request %0d", NODE, started);
            end
            access_number = core_second;
            started = core_second;
        end
        core_second = core_first;
        core_first = request === 1'b1 || TWO_PHASE ? request_number : 0;
    end

    always @(acknowledge) begin
        if (is_new(acknowledge, acknowledge_seen))
            acknowledge_number = access_number;
        acknowledge_seen = acknowledge;
    end

    // Follow the acknowledge into the ring clock and check each answer taken
    always @(posedge ring_clk) begin
        if (taken === 1'b1) begin
            if (answered != request_number)
                tmu_monitor_pkg::handshake_answers++;
            answered = request_number;
            if (ring_second != request_number) begin
                tmu_monitor_pkg::handshake_violations++;
                if (ring_second == 0)
                    $error("ring_handshake: %s took an answer for request %0d with no acknowledge in its synchronizer", NODE, request_number);
                else
                    $error("ring_handshake: %s took the acknowledge of request %0d as the answer to request %0d", NODE, ring_second, request_number);
            end
        end
        ring_second = ring_first;
        ring_first = acknowledge === 1'b1 || TWO_PHASE ? acknowledge_number : 0;
    end

endmodule

// Release 1.1's handshakes are two-phase; the bad case that runs release 1.0 defines TMU_FOUR_PHASE_HANDSHAKE
`ifdef TMU_FOUR_PHASE_HANDSHAKE
`define TMU_HANDSHAKE_TWO_PHASE 0
`else
`define TMU_HANDSHAKE_TWO_PHASE 1
`endif

bind tmu_engine tmu_handshake_monitor #(
    .NODE("engine"),
    .TWO_PHASE(`TMU_HANDSHAKE_TWO_PHASE)
) u_handshake_monitor (
    .ring_clk(ring_clk),
    .clk(clk),
    .request(access_request),
    .acknowledge(access_acknowledge),
    .start(u_access.start),
    .taken(u_ring.core_pending && u_ring.answered && !access_refused)
);

bind tmu tmu_handshake_monitor #(
    .NODE("top"),
    .TWO_PHASE(`TMU_HANDSHAKE_TWO_PHASE)
) u_handshake_monitor (
    .ring_clk(ring_clk),
    .clk(clk),
    .request(request),
    .acknowledge(acknowledge),
    .start(u_register_bridge.access && u_register_bridge.rst_n),
`ifdef TMU_FOUR_PHASE_HANDSHAKE
    .taken(u_ring_node.answered && u_ring_node.answer_wait)
`else
    .taken(u_ring_node.answered && u_ring_node.answer_wait && !u_register_bridge.refused)
`endif
);

bind tmu_engine tmu_append_phase_monitor u_append_phase_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .issue(s2_valid),
    .done(is_done),
    .phase(s2_state[W_PHASE +: 2])
);

bind tmu_engine tmu_event_space_monitor u_event_space_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .event_instruction(event_instruction),
    .event_space(event_space)
);

bind tmu_dispatcher tmu_dispatcher_monitor #(
    .THREADS(`TMU_THREADS)
) u_dispatcher_monitor (
    .clk(clk),
    .checks_off(checks_off),
    .release_hit(release_hit),
    .release_next(release_next),
    .lock_pending(lock_pending),
    .lock_list(lock_list),
    .direct(direct),
    .case_next(case_next),
    .hit(hit),
    .use_posting(use_posting),
    .grant_refill(grant_refill),
    .refill_index(refill_index),
    .pop_posting(pop_posting),
    .handover_start(handover_start),
    .handover_done(handover_done),
    .read_valid(read_valid),
    .read_engine(read_engine),
    .read_thread(read_thread),
    .read_beat(read_beat),
    .rel_valid(tmu.rel_valid),
    .rel_thread(tmu.rel_thread),
    .disp_valid(tmu.disp_valid),
    .disp_beat(tmu.disp_beat),
    .disp_thread(tmu.disp_thread)
);

bind tmu_dispatcher tmu_wait_buffer_monitor u_wait_buffer_monitor (
    .clk(clk),
    .checks_off(checks_off),
    .read_enable(read_enable),
    .write_enable(write_enable),
    .go(go),
    .use_posting(use_posting),
    .append_wait(append_wait),
    .append_queue(append_queue),
    .posting_valid(posting_valid),
    .posting_room(posting_room),
    .free_count(free_count)
);
