// Tag-matching unit top level

module tmu (
    input  wire clk,
    input  wire ring_clk,
    input  wire rst_n,
    input  wire ring_rst_n,

    input  wire hdr_valid,
    input  wire [127:0] hdr_data,
    output wire hdr_ready,

    input  wire post_valid,
    input  wire [127:0] post_data,
    output wire post_ready,

    output wire evt_valid,
    output wire [127:0] evt_data,
    input  wire evt_ready,

    input  wire ring_in_valid,
    input  wire [7:0] ring_in_data,
    output wire ring_out_valid,
    output wire [7:0] ring_out_data,

    input  wire scan_en,
    input  wire [4:0] scan_in,
    output wire [4:0] scan_out
);

    // Threads per engine, equal to the engine's default
    localparam THREADS = 6;

    // Resets
    wire port_run;
    wire core_rst_n;
    wire [3:0] engine_rst_n;
    wire ring_logic_rst_n;
    wire engine_ring_rst_n;

    tmu_core_reset u_core_reset (
        .clk(clk),
        .rst_n(rst_n),
        .port_run(port_run),
        .logic_rst_n(core_rst_n),
        .engine_rst_n(engine_rst_n)
    );

    tmu_ring_reset u_ring_reset (
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .logic_rst_n(ring_logic_rst_n),
        .engine_rst_n(engine_ring_rst_n)
    );

    // Engine-side buses, one slice per engine
    wire [3:0] load_valid;
    wire [3:0] load_next;
    wire [11:0] load_thread;
    wire [3:0] load_beat;
    wire [511:0] load_data;

    wire [3:0] disp_valid;
    wire [3:0] disp_next;
    wire [11:0] disp_thread;
    wire [3:0] disp_beat;
    wire [511:0] disp_data;
    wire [3:0] disp_ready;

    wire [3:0] rel_valid;
    wire [3:0] rel_next;
    wire [11:0] rel_thread;
    wire [3:0] release_valid;
    wire [3:0] release_next;
    wire [11:0] release_thread;
    wire [3:0] engine_ready;

    wire [3:0] engine_evt_valid;
    wire [511:0] engine_evt_data;
    wire [3:0] engine_evt_ready;

    wire [4:0] ring_valid;
    wire [39:0] ring_data;
    wire [24:0] scan_chain;

    wire engines_ready;

    assign engines_ready = &engine_ready;

    // Request stations
    wire header_valid;
    wire header_next_valid;
    wire [9:0] header_list;
    wire [127:0] header_word;
    wire header_pop;
    wire [2:0] header_count_next;

    wire posting_valid;
    wire [9:0] posting_list;
    wire [127:0] posting_word;
    wire [127:0] posting_second;
    wire posting_next_valid;
    wire posting_next_first;
    wire posting_pop;

    wire clear_discard;
    wire clear_replace;
    wire sticky_discard;
    wire sticky_replace;

    tmu_header_station u_header_station (
        .clk(clk),
        .rst_n(core_rst_n),
        .port_run(port_run),
        .engines_ready(engines_ready),
        .hdr_valid(hdr_valid),
        .hdr_data(hdr_data),
        .hdr_ready(hdr_ready),
        .head_valid(header_valid),
        .next_valid(header_next_valid),
        .head_list(header_list),
        .head_word(header_word),
        .pop(header_pop),
        .count_next(header_count_next)
    );

    tmu_posting_station u_posting_station (
        .clk(clk),
        .rst_n(core_rst_n),
        .port_run(port_run),
        .engines_ready(engines_ready),
        .post_valid(post_valid),
        .post_data(post_data),
        .post_ready(post_ready),
        .head_valid(posting_valid),
        .head_list(posting_list),
        .head_word(posting_word),
        .head_second(posting_second),
        .next_valid(posting_next_valid),
        .next_first(posting_next_first),
        .pop(posting_pop),
        .header_count_next(header_count_next),
        .header_pop(header_pop),
        .clear_discard(clear_discard),
        .clear_replace(clear_replace),
        .sticky_discard(sticky_discard),
        .sticky_replace(sticky_replace)
    );

    // Ordering protocol
    tmu_dispatcher #(
        .THREADS(THREADS)
    ) u_dispatcher (
        .clk(clk),
        .rst_n(core_rst_n),
        .check_rst_n(rst_n),
        .header_valid(header_valid),
        .header_next_valid(header_next_valid),
        .header_list(header_list),
        .header_word(header_word),
        .header_pop(header_pop),
        .posting_valid(posting_valid),
        .posting_list(posting_list),
        .posting_word(posting_word),
        .posting_second(posting_second),
        .posting_next_valid(posting_next_valid),
        .posting_next_first(posting_next_first),
        .posting_pop(posting_pop),
        .engine_ready(engine_ready),
        .release_valid(release_valid),
        .release_next(release_next),
        .release_thread(release_thread),
        .load_valid(load_valid),
        .load_next(load_next),
        .load_thread(load_thread),
        .load_beat(load_beat),
        .load_data(load_data)
    );

    // Event path
    wire merged_valid;
    wire [127:0] merged_data;
    wire queue_space;

    tmu_event_merger u_event_merger (
        .clk(clk),
        .rst_n(core_rst_n),
        .evt_valid(engine_evt_valid),
        .evt_data(engine_evt_data),
        .evt_ready(engine_evt_ready),
        .merged_valid(merged_valid),
        .merged_data(merged_data),
        .space(queue_space)
    );

    tmu_event_queue u_event_queue (
        .clk(clk),
        .rst_n(core_rst_n),
        .port_run(port_run),
        .in_valid(merged_valid),
        .in_data(merged_data),
        .space(queue_space),
        .evt_valid(evt_valid),
        .evt_data(evt_data),
        .evt_ready(evt_ready)
    );

    // Top registers and ring
    wire request;
    wire request_write;
    wire [1:0] request_clear;
    wire acknowledge;
    wire [9:0] response;

    tmu_register_bridge u_register_bridge (
        .clk(clk),
        .rst_n(core_rst_n),
        .request(request),
        .request_write(request_write),
        .request_clear(request_clear),
        .acknowledge(acknowledge),
        .response(response),
        .engine_running(engine_ready),
        .sticky_discard(sticky_discard),
        .sticky_replace(sticky_replace),
        .clear_discard(clear_discard),
        .clear_replace(clear_replace)
    );

    tmu_ring_node u_ring_node (
        .ring_clk(ring_clk),
        .rst_n(ring_logic_rst_n),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .chain_in_valid(ring_valid[0]),
        .chain_in_data(ring_data[7:0]),
        .chain_out_valid(ring_valid[4]),
        .chain_out_data(ring_data[39:32]),
        .request(request),
        .request_write(request_write),
        .request_clear(request_clear),
        .acknowledge(acknowledge),
        .response(response)
    );

    // Scan enters engine 0 until the top segment is inserted
    assign scan_chain[4:0] = scan_in;
    assign scan_out = scan_chain[24:20];

    // Engines and their port stations
    genvar unit;
    generate
        for (unit = 0; unit < 4; unit = unit + 1) begin : g_engine
            tmu_dispatch_station u_dispatch_station (
                .clk(clk),
                .rst_n(core_rst_n),
                .load_valid(load_valid[unit]),
                .load_next(load_next[unit]),
                .load_thread(load_thread[unit * 3 +: 3]),
                .load_beat(load_beat[unit]),
                .load_data(load_data[unit * 128 +: 128]),
                .disp_valid(disp_valid[unit]),
                .disp_next(disp_next[unit]),
                .disp_thread(disp_thread[unit * 3 +: 3]),
                .disp_beat(disp_beat[unit]),
                .disp_data(disp_data[unit * 128 +: 128])
            );

            tmu_release_station u_release_station (
                .clk(clk),
                .rst_n(core_rst_n),
                .rel_valid(rel_valid[unit]),
                .rel_next(rel_next[unit]),
                .rel_thread(rel_thread[unit * 3 +: 3]),
                .disp_ready(disp_ready[unit]),
                .release_valid(release_valid[unit]),
                .release_next(release_next[unit]),
                .release_thread(release_thread[unit * 3 +: 3]),
                .engine_ready(engine_ready[unit])
            );
        end
    endgenerate

    tmu_engine u_engine0 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(engine_rst_n[0]),
        .ring_rst_n(engine_ring_rst_n),
        .disp_valid(disp_valid[0]),
        .disp_next(disp_next[0]),
        .disp_thread(disp_thread[2:0]),
        .disp_beat(disp_beat[0]),
        .disp_data(disp_data[127:0]),
        .disp_ready(disp_ready[0]),
        .evt_valid(engine_evt_valid[0]),
        .evt_data(engine_evt_data[127:0]),
        .evt_ready(engine_evt_ready[0]),
        .rel_valid(rel_valid[0]),
        .rel_next(rel_next[0]),
        .rel_thread(rel_thread[2:0]),
        .ring_in_valid(ring_valid[0]),
        .ring_in_data(ring_data[7:0]),
        .ring_out_valid(ring_valid[1]),
        .ring_out_data(ring_data[15:8]),
        .scan_en(scan_en),
        .scan_in(scan_chain[4:0]),
        .scan_out(scan_chain[9:5])
    );

    tmu_engine u_engine1 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(engine_rst_n[1]),
        .ring_rst_n(engine_ring_rst_n),
        .disp_valid(disp_valid[1]),
        .disp_next(disp_next[1]),
        .disp_thread(disp_thread[5:3]),
        .disp_beat(disp_beat[1]),
        .disp_data(disp_data[255:128]),
        .disp_ready(disp_ready[1]),
        .evt_valid(engine_evt_valid[1]),
        .evt_data(engine_evt_data[255:128]),
        .evt_ready(engine_evt_ready[1]),
        .rel_valid(rel_valid[1]),
        .rel_next(rel_next[1]),
        .rel_thread(rel_thread[5:3]),
        .ring_in_valid(ring_valid[1]),
        .ring_in_data(ring_data[15:8]),
        .ring_out_valid(ring_valid[2]),
        .ring_out_data(ring_data[23:16]),
        .scan_en(scan_en),
        .scan_in(scan_chain[9:5]),
        .scan_out(scan_chain[14:10])
    );

    tmu_engine u_engine2 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(engine_rst_n[2]),
        .ring_rst_n(engine_ring_rst_n),
        .disp_valid(disp_valid[2]),
        .disp_next(disp_next[2]),
        .disp_thread(disp_thread[8:6]),
        .disp_beat(disp_beat[2]),
        .disp_data(disp_data[383:256]),
        .disp_ready(disp_ready[2]),
        .evt_valid(engine_evt_valid[2]),
        .evt_data(engine_evt_data[383:256]),
        .evt_ready(engine_evt_ready[2]),
        .rel_valid(rel_valid[2]),
        .rel_next(rel_next[2]),
        .rel_thread(rel_thread[8:6]),
        .ring_in_valid(ring_valid[2]),
        .ring_in_data(ring_data[23:16]),
        .ring_out_valid(ring_valid[3]),
        .ring_out_data(ring_data[31:24]),
        .scan_en(scan_en),
        .scan_in(scan_chain[14:10]),
        .scan_out(scan_chain[19:15])
    );

    tmu_engine u_engine3 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(engine_rst_n[3]),
        .ring_rst_n(engine_ring_rst_n),
        .disp_valid(disp_valid[3]),
        .disp_next(disp_next[3]),
        .disp_thread(disp_thread[11:9]),
        .disp_beat(disp_beat[3]),
        .disp_data(disp_data[511:384]),
        .disp_ready(disp_ready[3]),
        .evt_valid(engine_evt_valid[3]),
        .evt_data(engine_evt_data[511:384]),
        .evt_ready(engine_evt_ready[3]),
        .rel_valid(rel_valid[3]),
        .rel_next(rel_next[3]),
        .rel_thread(rel_thread[11:9]),
        .ring_in_valid(ring_valid[3]),
        .ring_in_data(ring_data[31:24]),
        .ring_out_valid(ring_valid[4]),
        .ring_out_data(ring_data[39:32]),
        .scan_en(scan_en),
        .scan_in(scan_chain[19:15]),
        .scan_out(scan_chain[24:20])
    );

endmodule
