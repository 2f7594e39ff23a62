// Dispatcher, lock table and queues

module tmu_dispatcher #(
    parameter THREADS = 8
) (
    input  wire clk,
    input  wire rst_n,
    input  wire check_rst_n,

    input  wire header_valid,
    input  wire header_next_valid,
    input  wire [9:0] header_list,
    input  wire [127:0] header_word,
    output wire header_pop,

    input  wire posting_valid,
    input  wire [9:0] posting_list,
    input  wire [127:0] posting_word,
    input  wire [127:0] posting_second,
    input  wire posting_next_valid,
    input  wire posting_next_first,
    output wire posting_pop,

    input  wire [3:0] engine_ready,
    input  wire [3:0] release_valid,
    input  wire [3:0] release_next,
    input  wire [11:0] release_thread,

    output reg  [3:0] load_valid,
    output reg  [3:0] load_next,
    output reg  [11:0] load_thread,
    output reg  [3:0] load_beat,
    output reg  [511:0] load_data
);

    // Lock table, one entry per thread (engine * THREADS + thread)
    localparam ENTRIES = 4 * THREADS;

    reg [ENTRIES - 1:0] lock_valid;
    reg [7:0] lock_list [0:ENTRIES - 1];
    reg [1:0] lock_pending [0:ENTRIES - 1];
    reg [ENTRIES - 1:0] wait_nonempty;
    reg [6:0] wait_head [0:ENTRIES - 1];
    reg [6:0] wait_tail [0:ENTRIES - 1];
    reg [ENTRIES - 1:0] wait_head_posting;

    // Engine and thread of each entry, as constants so that no simulator waits for an event to set them
    wire [1:0] entry_engine [0:ENTRIES - 1];
    wire [2:0] entry_thread [0:ENTRIES - 1];
    genvar position;

    generate
        for (position = 0; position < ENTRIES; position = position + 1) begin : g_entry
            localparam integer ENGINE = position / THREADS;
            localparam integer THREAD = position % THREADS;

            assign entry_engine[position] = ENGINE[1:0];
            assign entry_thread[position] = THREAD[2:0];
        end
    endgenerate

    // Engine queues
    reg [3:0] queue_nonempty;
    reg [6:0] queue_head [0:3];
    reg [6:0] queue_tail [0:3];
    reg [3:0] queue_head_posting;
    reg [7:0] queue_head_list [0:3];
    reg [2:0] thread_pointer [0:3];

    // Per-slot links, kind and engine list
    reg [6:0] slot_next [0:127];
    reg [127:0] slot_posting;
    reg [7:0] slot_list [0:127];

    // Wait-buffer read in flight
    reg read_valid;
    reg [1:0] read_engine;
    reg [2:0] read_thread;
    reg read_next;
    reg read_beat;
    reg second_pending;
    reg [1:0] second_engine;
    reg [2:0] second_thread;
    reg second_next;

    // Head request granted last cycle, unlinked from its queue this cycle
    reg unlink_valid;
    reg unlink_wait;
    reg [4:0] unlink_index;
    reg [1:0] unlink_engine;
    reg [6:0] unlink_first;
    reg unlink_posting;
    reg unlink_relink;
    reg [4:0] unlink_target;
    reg unlink_target_empty;
    reg [6:0] unlink_target_tail;

    // Second beat of a posting taken from the station
    reg beat_pending;
    reg beat_dispatch;
    reg beat_write;
    reg [1:0] beat_engine;
    reg [2:0] beat_thread;
    reg beat_next;
    reg [6:0] beat_slot;
    reg [127:0] beat_data;

    wire [127:0] read_data;
    wire [6:0] spare_first;
    wire [6:0] spare_second;
    wire spare_first_valid;
    wire spare_second_valid;
    wire posting_room;
    wire room_next;
    wire [7:0] free_count;

    integer entry;
    integer engine;

    // Releases, applied before this cycle's lookup
    reg [ENTRIES - 1:0] release_hit;
    reg [1:0] pending_after [0:ENTRIES - 1];

    always @(*) begin
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            release_hit[entry] = release_valid[entry_engine[entry]]
                                 && release_thread[entry_engine[entry] * 3 +: 3] == entry_thread[entry];
            pending_after[entry] = lock_pending[entry] - {1'b0, release_hit[entry]};
        end
    end

    // Free threads, round-robin per engine, as one-hot grants
    reg [3:0] has_free;
    reg [ENTRIES - 1:0] free_grant;
    reg [2:0] free_thread [0:3];
    reg [THREADS - 1:0] free_mask;
    reg [THREADS - 1:0] upper;
    reg [THREADS - 1:0] grant;
    integer thread;

    always @(*) begin
        for (engine = 0; engine < 4; engine = engine + 1) begin
            free_mask = ~lock_valid[engine * THREADS +: THREADS];
            for (thread = 0; thread < THREADS; thread = thread + 1)
                upper[thread] = free_mask[thread] && thread > thread_pointer[engine];
            has_free[engine] = (free_mask != {THREADS{1'b0}});
            if (upper != {THREADS{1'b0}})
                grant = upper & (~upper + 1'b1);
            else
                grant = free_mask & (~free_mask + 1'b1);
            free_grant[engine * THREADS +: THREADS] = grant;
            free_thread[engine] = 3'd0;
            for (thread = 0; thread < THREADS; thread = thread + 1)
                free_thread[engine] = free_thread[engine] | ({3{grant[thread]}} & thread[2:0]);
        end
    end

    // Read arbiter on the registered entries: second half, refills, engine queues
    wire [ENTRIES - 1:0] refill_want;
    wire [ENTRIES - 1:0] refill_header;
    wire [ENTRIES - 1:0] slow_header;
    reg [ENTRIES - 1:0] pending_two;
    reg [ENTRIES - 1:0] pending_one;
    wire slow_header_found;
    wire refill_header_found;
    wire refill_any_found;
    wire [4:0] slow_header_index;
    wire [4:0] refill_header_index;
    wire [4:0] refill_any_index;

    always @(*) begin
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            pending_two[entry] = lock_pending[entry][1];
            pending_one[entry] = lock_pending[entry][0];
        end
    end

    // A queue that the unlink changes this cycle still shows its old head, so it sits out one grant
    reg [ENTRIES - 1:0] wait_unlinking;
    reg [ENTRIES - 1:0] wait_moving;
    reg [3:0] queue_unlinking;

    always @(*) begin
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            wait_unlinking[entry] = unlink_valid && unlink_wait && unlink_index == entry[4:0];
            wait_moving[entry] = unlink_valid && unlink_relink && unlink_target == entry[4:0];
        end
        for (engine = 0; engine < 4; engine = engine + 1)
            queue_unlinking[engine] = unlink_valid && !unlink_wait && unlink_engine == engine[1:0];
    end

    assign refill_want = lock_valid & wait_nonempty & ~pending_two & ~wait_unlinking & ~wait_moving;
    assign refill_header = refill_want & ~wait_head_posting;
    // A slow hand-over of a header has 8 cycles in all, so it goes ahead of refills, whose thread is still busy
    assign slow_header = refill_header & ~pending_one;

    tmu_find_first #(.LEVELS(5)) u_slow_header (
        .bits({{(32 - ENTRIES){1'b0}}, slow_header}),
        .found(slow_header_found),
        .index(slow_header_index)
    );

    tmu_find_first #(.LEVELS(5)) u_refill_header (
        .bits({{(32 - ENTRIES){1'b0}}, refill_header}),
        .found(refill_header_found),
        .index(refill_header_index)
    );

    tmu_find_first #(.LEVELS(5)) u_refill_any (
        .bits({{(32 - ENTRIES){1'b0}}, refill_want}),
        .found(refill_any_found),
        .index(refill_any_index)
    );

    reg [3:0] queue_held;
    reg [2:0] queue_holder [0:3];
    reg [3:0] queue_act;
    reg service_found;
    reg [1:0] service_engine;

    always @(*) begin
        for (engine = 0; engine < 4; engine = engine + 1) begin
            queue_held[engine] = 1'b0;
            queue_holder[engine] = 3'd0;
            for (thread = 0; thread < THREADS; thread = thread + 1) begin
                if (lock_valid[engine * THREADS + thread]
                    && lock_list[engine * THREADS + thread] == queue_head_list[engine]) begin
                    queue_held[engine] = 1'b1;
                    queue_holder[engine] = thread[2:0];
                end
            end
            queue_act[engine] = queue_nonempty[engine] & !queue_unlinking[engine]
                                & (queue_held[engine] | has_free[engine] & engine_ready[engine]);
        end
        service_found = 1'b0;
        service_engine = 2'd0;
        for (engine = 3; engine >= 0; engine = engine - 1) begin
            if (queue_act[engine]) begin
                service_found = 1'b1;
                service_engine = engine[1:0];
            end
        end
    end

    wire grant_second;
    wire grant_refill;
    wire grant_service;
    wire service_relink;
    wire service_allocate;
    wire [4:0] refill_index;
    reg [1:0] refill_engine;
    reg [2:0] refill_thread;
    wire [2:0] service_holder;
    wire [2:0] service_thread;

    assign grant_second = second_pending;
    assign grant_refill = !second_pending & refill_any_found;
    assign grant_service = !second_pending & !refill_any_found & service_found;
    // Keep the index inside the table when no entry wants a refill
    assign refill_index = slow_header_found ? slow_header_index
                        : refill_header_found ? refill_header_index
                        : refill_any_found ? refill_any_index
                        : 5'd0;
    assign service_relink = grant_service & queue_held[service_engine];
    assign service_allocate = grant_service & !queue_held[service_engine];
    assign service_holder = queue_holder[service_engine];

    always @(*) begin
        refill_engine = 2'd0;
        refill_thread = 3'd0;
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            if (refill_index == entry[4:0]) begin
                refill_engine = entry_engine[entry];
                refill_thread = entry_thread[entry];
            end
        end
    end
    assign service_thread = free_thread[service_engine];

    // Head of the granted queue, read in this cycle
    wire [6:0] pop_first;
    wire pop_posting;

    assign pop_first = grant_refill ? wait_head[refill_index] : queue_head[service_engine];
    assign pop_posting = grant_refill ? wait_head_posting[refill_index]
                                      : queue_head_posting[service_engine];

    // Wait queue that a relink moves the engine-queue head onto
    reg [4:0] relink_target;

    always @(*) begin
        relink_target = 5'd0;
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            if (service_engine == entry_engine[entry] && service_holder == entry_thread[entry])
                relink_target = entry[4:0];
        end
    end

    // Unlink the request granted last cycle
    wire [6:0] unlink_last;
    wire [6:0] unlink_tail;
    wire unlink_empties;
    wire [6:0] unlink_next;

    assign unlink_last = unlink_posting ? slot_next[unlink_first] : unlink_first;
    assign unlink_tail = unlink_wait ? wait_tail[unlink_index] : queue_tail[unlink_engine];
    assign unlink_empties = (unlink_last == unlink_tail);
    assign unlink_next = slot_next[unlink_last];

    wire read_enable;
    wire [6:0] read_slot;
    reg [3:0] read_issue;

    assign read_enable = grant_second | grant_refill | service_allocate;
    assign read_slot = grant_second ? unlink_last : pop_first;

    // Engines whose output station a second half or refill read will load next cycle.
    // Service reads are left out, because a direct dispatch needs its engine queue empty.
    reg [3:0] engine_slow_header;
    reg [3:0] engine_header_refill;
    reg [3:0] engine_refill;
    reg [3:0] refill_pick;
    reg [3:0] refill_lowest;

    always @(*) begin
        for (engine = 0; engine < 4; engine = engine + 1) begin
            engine_slow_header[engine] = |slow_header[engine * THREADS +: THREADS];
            engine_header_refill[engine] = |refill_header[engine * THREADS +: THREADS];
            engine_refill[engine] = |refill_want[engine * THREADS +: THREADS];
        end
        refill_pick = slow_header_found ? engine_slow_header
                    : refill_header_found ? engine_header_refill : engine_refill;
        refill_lowest = refill_pick & (~refill_pick + 4'd1);
        for (engine = 0; engine < 4; engine = engine + 1)
            read_issue[engine] = grant_second && second_engine == engine[1:0]
                                 || !second_pending && refill_lowest[engine];
    end

    // Lookup candidate, oldest first unless the posting cannot take slots
    reg use_posting;
    wire candidate_valid;
    wire [9:0] candidate_list;
    wire [127:0] candidate_word;
    wire [1:0] target;

    // Choose next cycle's candidate from the stations' next state, so the choice leaves a register.
    // Each output station has its own copy of the choice, which splits the fanout of the 128-bit selects.
    wire use_posting_next;
    reg [3:0] station_posting;

    assign use_posting_next = posting_next_valid & (!header_next_valid | posting_next_first & room_next);

    always @(posedge clk) begin
        if (!rst_n) begin
            use_posting <= 1'b0;
            station_posting <= 4'd0;
        end else begin
            use_posting <= use_posting_next;
            station_posting <= {4{use_posting_next}};
        end
    end

    assign candidate_valid = header_valid | posting_valid;
    assign candidate_list = use_posting ? posting_list : header_list;
    assign candidate_word = use_posting ? posting_word : header_word;
    assign target = candidate_list[1:0];

    // Compare the list with every held lock, after this cycle's releases
    reg [ENTRIES - 1:0] hit;
    reg held;
    reg [2:0] hit_thread;
    reg [1:0] hit_pending;
    reg hit_waiting;

    always @(*) begin
        held = 1'b0;
        hit_thread = 3'd0;
        hit_pending = 2'd0;
        hit_waiting = 1'b0;
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            hit[entry] = lock_valid[entry] && entry_engine[entry] == target
                         && lock_list[entry] == candidate_list[9:2];
            held = held | hit[entry];
            hit_thread = hit_thread | ({3{hit[entry]}} & entry_thread[entry]);
            hit_pending = hit_pending | ({2{hit[entry]}} & pending_after[entry]);
            hit_waiting = hit_waiting | hit[entry] & wait_nonempty[entry];
        end
    end

    // Stall a lookup whose engine station is taken by read data or a second beat this cycle.
    // A posting also stalls when this cycle's read would load that station beside its second beat.
    reg [3:0] station_busy;
    wire station_free;
    wire queue_empty;
    wire engine_free;
    wire can_store;
    wire beat_store;
    wire case_next;
    wire case_wait;
    wire case_queue;
    wire case_allocate;
    wire go;
    wire direct;
    wire append_wait;
    wire append_queue;
    wire [2:0] direct_thread;
    wire direct_next;

    always @(*) begin
        for (engine = 0; engine < 4; engine = engine + 1)
            station_busy[engine] = read_valid && read_engine == engine[1:0]
                                   || beat_pending && beat_dispatch && beat_engine == engine[1:0];
    end

    assign station_free = !station_busy[target] & !(use_posting & read_issue[target]);
    assign queue_empty = !queue_nonempty[target];
    assign engine_free = has_free[target] & engine_ready[target];
    assign beat_store = beat_pending & beat_write;
    assign can_store = !beat_store & spare_first_valid
                       & (!use_posting | spare_second_valid & posting_room);

    // Place the request
    assign case_next = held & queue_empty & !hit_pending[1] & !hit_waiting;
    assign case_wait = held & queue_empty & (hit_pending[1] | hit_waiting);
    assign case_queue = !queue_empty | !held & !engine_free;
    assign case_allocate = !held & queue_empty & engine_free;

    assign go = candidate_valid & ((case_next | case_allocate) & station_free
                                   | (case_wait | case_queue) & can_store);
    assign header_pop = go & !use_posting;
    assign posting_pop = go & use_posting;
    assign direct = go & (case_next | case_allocate);
    assign append_wait = go & case_wait;
    assign append_queue = go & case_queue;
    assign direct_thread = case_next ? hit_thread : free_thread[target];
    assign direct_next = case_next & hit_pending[0];

    // Slots of an appended request
    wire append;
    wire [6:0] push_first;
    wire [6:0] push_last;
    wire [1:0] take;
    wire write_enable;
    wire [6:0] write_slot;
    wire [127:0] write_data;

    assign append = append_wait | append_queue;
    assign push_first = spare_first;
    assign push_last = use_posting ? spare_second : spare_first;
    assign take = append ? (use_posting ? 2'd2 : 2'd1) : 2'd0;
    // A stored second beat excludes an append, so it selects the write data
    assign write_enable = append | beat_store;
    assign write_slot = beat_store ? beat_slot : spare_first;
    assign write_data = beat_store ? beat_data : candidate_word;

    tmu_wait_buffer #(
        .THREADS(THREADS)
    ) u_wait_buffer (
        .clk(clk),
        .rst_n(rst_n),
        .write_enable(write_enable),
        .write_slot(write_slot),
        .write_data(write_data),
        .read_enable(read_enable),
        .read_slot(read_slot),
        .read_data(read_data),
        .spare_first(spare_first),
        .spare_second(spare_second),
        .spare_first_valid(spare_first_valid),
        .spare_second_valid(spare_second_valid),
        .posting_room(posting_room),
        .room_next(room_next),
        .take(take),
        .free_enable(read_enable),
        .free_slot(read_slot),
        .free_count(free_count)
    );

    // Next state of every wait queue and lock entry
    reg [ENTRIES - 1:0] lock_valid_next;
    reg [1:0] lock_pending_next [0:ENTRIES - 1];
    reg [ENTRIES - 1:0] wait_nonempty_next;
    reg [6:0] wait_head_next [0:ENTRIES - 1];
    reg [6:0] wait_tail_next [0:ENTRIES - 1];
    reg [ENTRIES - 1:0] wait_head_posting_next;
    reg [ENTRIES - 1:0] wait_kept;
    reg pop_here;
    reg push_here;
    reg relink_here;
    reg move_here;
    reg allocate_here;
    reg refill_here;
    reg [1:0] increment;

    always @(*) begin
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            pop_here = wait_unlinking[entry];
            push_here = append_wait && hit[entry];
            relink_here = service_relink && relink_target == entry[4:0];
            move_here = wait_moving[entry];
            allocate_here = free_grant[entry]
                            && (service_allocate && service_engine == entry_engine[entry]
                                || direct && case_allocate && target == entry_engine[entry]);
            refill_here = grant_refill && refill_index == entry[4:0];
            increment = {1'b0, refill_here} + {1'b0, direct && case_next && hit[entry]};

            // Merge the unlink with an append at the tail.
            // A relink marks its wait queue at once, so the lock stays, and moves the request next cycle.
            wait_kept[entry] = wait_nonempty[entry] & !(pop_here & unlink_empties);
            wait_nonempty_next[entry] = push_here | relink_here | move_here | wait_kept[entry];
            if (pop_here && !unlink_empties) begin
                wait_head_next[entry] = unlink_next;
                wait_head_posting_next[entry] = slot_posting[unlink_next];
            end else if (push_here && (!wait_nonempty[entry] || pop_here)) begin
                wait_head_next[entry] = push_first;
                wait_head_posting_next[entry] = use_posting;
            end else if (move_here && unlink_target_empty) begin
                wait_head_next[entry] = unlink_first;
                wait_head_posting_next[entry] = unlink_posting;
            end else begin
                wait_head_next[entry] = wait_head[entry];
                wait_head_posting_next[entry] = wait_head_posting[entry];
            end
            if (push_here)
                wait_tail_next[entry] = push_last;
            else if (move_here)
                wait_tail_next[entry] = unlink_last;
            else
                wait_tail_next[entry] = wait_tail[entry];

            // Count every request sent, less this cycle's release
            if (allocate_here)
                lock_pending_next[entry] = 2'd1;
            else
                lock_pending_next[entry] = pending_after[entry] + increment;
            lock_valid_next[entry] = allocate_here
                                     | lock_valid[entry] & (lock_pending_next[entry] != 2'd0
                                                            | wait_nonempty_next[entry]);
        end
    end

    // Next state of the engine queues
    reg [3:0] queue_nonempty_next;
    reg [6:0] queue_head_next [0:3];
    reg [6:0] queue_tail_next [0:3];
    reg [3:0] queue_head_posting_next;
    reg [7:0] queue_head_list_next [0:3];
    reg queue_pop_here;
    reg queue_push_here;

    always @(*) begin
        for (engine = 0; engine < 4; engine = engine + 1) begin
            queue_pop_here = queue_unlinking[engine];
            queue_push_here = append_queue && target == engine[1:0];
            queue_nonempty_next[engine] = queue_push_here
                                          | queue_nonempty[engine] & !(queue_pop_here & unlink_empties);
            if (queue_pop_here && !unlink_empties) begin
                queue_head_next[engine] = unlink_next;
                queue_head_posting_next[engine] = slot_posting[unlink_next];
                queue_head_list_next[engine] = slot_list[unlink_next];
            end else if (queue_push_here && (!queue_nonempty[engine] || queue_pop_here)) begin
                queue_head_next[engine] = push_first;
                queue_head_posting_next[engine] = use_posting;
                queue_head_list_next[engine] = candidate_list[9:2];
            end else begin
                queue_head_next[engine] = queue_head[engine];
                queue_head_posting_next[engine] = queue_head_posting[engine];
                queue_head_list_next[engine] = queue_head_list[engine];
            end
            queue_tail_next[engine] = queue_push_here ? push_last : queue_tail[engine];
        end
    end

    // Registered state
    always @(posedge clk) begin
        if (!rst_n) begin
            lock_valid <= {ENTRIES{1'b0}};
            wait_nonempty <= {ENTRIES{1'b0}};
            queue_nonempty <= 4'd0;
            read_valid <= 1'b0;
            unlink_valid <= 1'b0;
            second_pending <= 1'b0;
            beat_pending <= 1'b0;
        end else begin
            lock_valid <= lock_valid_next;
            wait_nonempty <= wait_nonempty_next;
            queue_nonempty <= queue_nonempty_next;
            read_valid <= read_enable;
            unlink_valid <= grant_refill | grant_service;
            second_pending <= (grant_refill | service_allocate) & pop_posting;
            beat_pending <= go & use_posting;
        end
    end

    always @(posedge clk) begin
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            lock_pending[entry] <= lock_pending_next[entry];
            wait_head[entry] <= wait_head_next[entry];
            wait_tail[entry] <= wait_tail_next[entry];
            if (free_grant[entry] && service_allocate && service_engine == entry_engine[entry])
                lock_list[entry] <= queue_head_list[service_engine];
            else if (free_grant[entry] && direct && case_allocate && target == entry_engine[entry])
                lock_list[entry] <= candidate_list[9:2];
        end
        wait_head_posting <= wait_head_posting_next;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            queue_head[engine] <= queue_head_next[engine];
            queue_tail[engine] <= queue_tail_next[engine];
        end
        queue_head_posting <= queue_head_posting_next;
        for (engine = 0; engine < 4; engine = engine + 1)
            queue_head_list[engine] <= queue_head_list_next[engine];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            for (engine = 0; engine < 4; engine = engine + 1)
                thread_pointer[engine] <= 3'd7;
        end else begin
            if (service_allocate)
                thread_pointer[service_engine] <= service_thread;
            if (direct && case_allocate)
                thread_pointer[target] <= free_thread[target];
        end
    end

    // Three link writes: behind an appended tail, behind a moved tail, inside a posting
    reg [6:0] hit_tail;
    reg hit_tail_valid;
    wire move_link;
    wire link_enable;
    wire [6:0] link_slot;
    wire pair_enable;

    always @(*) begin
        hit_tail = 7'd0;
        hit_tail_valid = 1'b0;
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            hit_tail = hit_tail | ({7{hit[entry]}} & wait_tail[entry]);
            hit_tail_valid = hit_tail_valid | hit[entry] & wait_nonempty[entry];
        end
    end

    assign move_link = unlink_valid & unlink_relink & !unlink_target_empty;
    assign link_enable = append_wait & hit_tail_valid | append_queue & queue_nonempty[target];
    assign link_slot = append_wait ? hit_tail : queue_tail[target];
    assign pair_enable = append & use_posting;

    always @(posedge clk) begin
        for (entry = 0; entry < 128; entry = entry + 1) begin
            if (link_enable && link_slot == entry[6:0])
                slot_next[entry] <= push_first;
            else if (move_link && unlink_target_tail == entry[6:0])
                slot_next[entry] <= unlink_first;
            else if (pair_enable && push_first == entry[6:0])
                slot_next[entry] <= spare_second;
        end
    end

    always @(posedge clk) begin
        if (append) begin
            slot_posting[push_first] <= use_posting;
            slot_list[push_first] <= candidate_list[9:2];
        end
    end

    // Read metadata, returned with the data next cycle
    always @(posedge clk) begin
        if (grant_second) begin
            read_engine <= second_engine;
            read_thread <= second_thread;
            read_next <= second_next;
            read_beat <= 1'b1;
        end else if (grant_refill) begin
            read_engine <= refill_engine;
            read_thread <= refill_thread;
            read_next <= (lock_pending[refill_index] == 2'd1);
            read_beat <= 1'b0;
        end else begin
            read_engine <= service_engine;
            read_thread <= service_thread;
            read_next <= 1'b0;
            read_beat <= 1'b0;
        end
        if (grant_refill) begin
            second_engine <= refill_engine;
            second_thread <= refill_thread;
            second_next <= (lock_pending[refill_index] == 2'd1);
        end else if (service_allocate) begin
            second_engine <= service_engine;
            second_thread <= service_thread;
            second_next <= 1'b0;
        end
        unlink_wait <= grant_refill;
        unlink_index <= refill_index;
        unlink_engine <= service_engine;
        unlink_first <= pop_first;
        unlink_posting <= pop_posting;
        unlink_relink <= service_relink;
        unlink_target <= relink_target;
        unlink_target_empty <= !wait_kept[relink_target];
        // Nothing else appends to the relink target before the move, so its tail is taken now
        unlink_target_tail <= wait_tail[relink_target];
    end

    // Keep the posting's second beat for the next cycle
    always @(posedge clk) begin
        if (go && use_posting) begin
            beat_dispatch <= direct;
            beat_write <= append;
            beat_engine <= target;
            beat_thread <= direct_thread;
            beat_next <= direct_next;
            beat_slot <= spare_second;
            beat_data <= posting_second;
        end
    end

    // Output stations: read data, then a second beat, then a lookup
    always @(*) begin
        for (engine = 0; engine < 4; engine = engine + 1) begin
            if (read_valid && read_engine == engine[1:0]) begin
                load_valid[engine] = 1'b1;
                load_next[engine] = read_next;
                load_thread[engine * 3 +: 3] = read_thread;
                load_beat[engine] = read_beat;
                load_data[engine * 128 +: 128] = read_data;
            end else if (beat_pending && beat_dispatch && beat_engine == engine[1:0]) begin
                load_valid[engine] = 1'b1;
                load_next[engine] = beat_next;
                load_thread[engine * 3 +: 3] = beat_thread;
                load_beat[engine] = 1'b1;
                load_data[engine * 128 +: 128] = beat_data;
            end else begin
                load_valid[engine] = direct && target == engine[1:0];
                load_next[engine] = direct_next;
                load_thread[engine * 3 +: 3] = held ? hit_thread : free_thread[engine];
                load_beat[engine] = 1'b0;
                load_data[engine * 128 +: 128] = station_posting[engine] ? posting_word : header_word;
            end
        end
    end

    // Checks, off from the reset pin until the synchronized reset has cleared this logic.
    // The pin is low from the first edge, when the registers still hold X or random values.
    wire checks_off;

    assign checks_off = !check_rst_n | !rst_n;

    reg [ENTRIES - 1:0] handover_header;
    reg [ENTRIES - 1:0] handover_start;
    reg [ENTRIES - 1:0] handover_done;
    reg queues_idle;
    reg [3:0] load_sources [0:3];

    always @(*) begin
        queues_idle = !second_pending & !read_valid & !beat_pending & !unlink_valid
                      & (wait_nonempty == {ENTRIES{1'b0}}) & (queue_nonempty == 4'd0);
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            handover_done[entry] = load_valid[entry_engine[entry]] && !load_beat[entry_engine[entry]]
                                   && load_thread[entry_engine[entry] * 3 +: 3] == entry_thread[entry];
            handover_header[entry] = (wait_moving[entry] && unlink_target_empty) ? !unlink_posting
                                                                                : !wait_head_posting[entry];
            handover_start[entry] = release_hit[entry] && pending_after[entry] == 2'd0
                                    && wait_nonempty[entry] && handover_header[entry]
                                    && !handover_done[entry];
        end
        for (engine = 0; engine < 4; engine = engine + 1)
            load_sources[engine] = {
                read_valid && read_engine == engine[1:0],
                beat_pending && beat_dispatch && beat_engine == engine[1:0],
                direct && target == engine[1:0],
                1'b0};
    end

    genvar unit;
    generate
        for (unit = 0; unit < ENTRIES; unit = unit + 1) begin : g_check
            localparam integer UNIT_ENGINE = unit / THREADS;
            localparam integer UNIT_THREAD = unit % THREADS;
            wire [1:0] pending;

            assign pending = lock_pending[unit];

            // Load the station within six cycles of the release station, so the engine pins see eight
            handover_limit: assert property (@(posedge clk) disable iff (checks_off)
                !($past(handover_start[unit], 6) && !$past(handover_done[unit], 5)
                  && !$past(handover_done[unit], 4) && !$past(handover_done[unit], 3)
                  && !$past(handover_done[unit], 2) && !$past(handover_done[unit], 1)
                  && !handover_done[unit]));

            release_pending: assert property (@(posedge clk) disable iff (checks_off)
                !(release_hit[unit] && (!lock_valid[unit] || pending == 2'd0)));

            release_crossing: assert property (@(posedge clk) disable iff (checks_off)
                !(release_hit[unit] && release_next[UNIT_ENGINE] && pending != 2'd2));

            single_append: assert property (@(posedge clk) disable iff (checks_off)
                !(append_wait && hit[unit] && service_relink && service_engine == UNIT_ENGINE[1:0]
                  && service_holder == UNIT_THREAD[2:0]));

            single_move: assert property (@(posedge clk) disable iff (checks_off)
                !(wait_moving[unit] && (append_wait && hit[unit]
                                        || service_relink && relink_target == unit[4:0])));
        end
        for (unit = 0; unit < 4; unit = unit + 1) begin : g_station_check
            wire [3:0] sources;

            assign sources = load_sources[unit];

            single_station_load: assert property (@(posedge clk) disable iff (checks_off)
                !(sources == 4'b1100 || sources == 4'b1010 || sources == 4'b0110 || sources == 4'b1110));
        end
    endgenerate

    no_lost_slot: assert property (@(posedge clk) disable iff (checks_off)
        !(queues_idle && free_count != 8'd128));

endmodule
