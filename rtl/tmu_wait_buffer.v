// Wait buffer storage and slot allocator

module tmu_wait_buffer #(
    parameter THREADS = 8
) (
    input  wire clk,
    input  wire rst_n,

    input  wire write_enable,
    input  wire [6:0] write_slot,
    input  wire [127:0] write_data,

    input  wire read_enable,
    input  wire [6:0] read_slot,
    output wire [127:0] read_data,

    output reg  [6:0] spare_first,
    output reg  [6:0] spare_second,
    output reg  spare_first_valid,
    output reg  spare_second_valid,
    output reg  posting_room,
    output wire room_next,
    input  wire [1:0] take,

    input  wire free_enable,
    input  wire [6:0] free_slot,
    output reg  [7:0] free_count
);

    // Keep 36 slots for headers: one for a header waiting on each lock entry that a thread can hold (4*THREADS, 32 at eight threads)
    // and the rest for headers in the engine queues, one per engine at eight threads and three at six.
    // The other 92 slots take posting chains waiting on held lists, 46 postings of two slots.
    localparam integer RESERVE = 36;

    generate
        if (4 * THREADS + 4 > RESERVE) begin : g_reserve_too_small
            $fatal(1, "tmu_wait_buffer: a reserve of %0d slots leaves no header slot for an engine queue at %0d threads", RESERVE, THREADS);
        end
    endgenerate

    // Take a posting's two slots only beyond the reserve
    localparam [7:0] POSTING_LIMIT = RESERVE[7:0] + 8'd2;

    reg [127:0] bitmap;
    wire [6:0] first_free;
    wire [6:0] second_free;
    wire first_found;
    wire second_found;
    reg [1:0] remaining;
    reg [6:0] keep_slot;
    reg [6:0] next_first;
    reg [6:0] next_second;
    reg next_first_valid;
    reg next_second_valid;
    reg use_first_free;
    reg use_second_free;
    wire [7:0] free_count_next;
    integer index;

    // Slot data
    tmu_regfile_128x64 u_low (
        .clk(clk),
        .read_enable(read_enable),
        .read_address(read_slot),
        .read_data(read_data[63:0]),
        .write_enable(write_enable),
        .write_address(write_slot),
        .write_mask({64{1'b1}}),
        .write_data(write_data[63:0])
    );

    tmu_regfile_128x64 u_high (
        .clk(clk),
        .read_enable(read_enable),
        .read_address(read_slot),
        .read_data(read_data[127:64]),
        .write_enable(write_enable),
        .write_address(write_slot),
        .write_mask({64{1'b1}}),
        .write_data(write_data[127:64])
    );

    // Count the free slots, and register the posting limit so the lookup sees it early
    assign free_count_next = free_count - {6'd0, take} + {7'd0, free_enable};
    assign room_next = (free_count_next >= POSTING_LIMIT);

    // Find the two lowest free slots outside the spares
    tmu_find_first #(.LEVELS(7)) u_first_free (
        .bits(bitmap),
        .found(first_found),
        .index(first_free)
    );

    tmu_find_first #(.LEVELS(7)) u_second_free (
        .bits(bitmap & (bitmap - 128'd1)),
        .found(second_found),
        .index(second_free)
    );

    // Keep the spares that were not taken and refill the rest
    always @(*) begin
        remaining = {1'b0, spare_first_valid} + {1'b0, spare_second_valid} - take;
        keep_slot = (take == 2'd1) ? spare_second : spare_first;
        use_first_free = 1'b0;
        use_second_free = 1'b0;
        if (remaining == 2'd2) begin
            next_first = spare_first;
            next_second = spare_second;
            next_first_valid = 1'b1;
            next_second_valid = 1'b1;
        end else if (remaining == 2'd1) begin
            next_first = keep_slot;
            next_first_valid = 1'b1;
            next_second = first_free;
            next_second_valid = first_found;
            use_first_free = first_found;
        end else begin
            next_first = first_free;
            next_first_valid = first_found;
            next_second = second_free;
            next_second_valid = second_found;
            use_first_free = first_found;
            use_second_free = second_found;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bitmap <= {{126{1'b1}}, 2'b00};
            spare_first <= 7'd0;
            spare_second <= 7'd1;
            spare_first_valid <= 1'b1;
            spare_second_valid <= 1'b1;
            free_count <= 8'd128;
            posting_room <= 1'b1;
        end else begin
            spare_first <= next_first;
            spare_second <= next_second;
            spare_first_valid <= next_first_valid;
            spare_second_valid <= next_second_valid;
            for (index = 0; index < 128; index = index + 1) begin
                if ((use_first_free && first_free == index[6:0])
                    || (use_second_free && second_free == index[6:0]))
                    bitmap[index] <= 1'b0;
                else if (free_enable && free_slot == index[6:0])
                    bitmap[index] <= 1'b1;
            end
            free_count <= free_count_next;
            posting_room <= room_next;
        end
    end

endmodule
