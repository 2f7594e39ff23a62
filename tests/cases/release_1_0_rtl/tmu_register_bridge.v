// Core side of the top register access

module tmu_register_bridge (
    input  wire clk,
    input  wire rst_n,

    input  wire request,
    input  wire request_write,
    input  wire [1:0] request_clear,
    output reg  acknowledge,
    output reg  [9:0] response,

    input  wire [3:0] engine_running,
    input  wire sticky_discard,
    input  wire sticky_replace,
    output wire clear_discard,
    output wire clear_replace
);

    wire request_synced;
    wire access;

    tmu_sync u_request_sync (
        .clk(clk),
        .d(request),
        .q(request_synced)
    );

    // Write and clear fields are stable while the request is high
    assign access = request_synced & !acknowledge;
    assign clear_discard = access & request_write & request_clear[0];
    assign clear_replace = access & request_write & request_clear[1];

    always @(posedge clk) begin
        if (!rst_n)
            acknowledge <= 1'b0;
        else
            acknowledge <= request_synced;
    end

    always @(posedge clk) begin
        if (access)
            response <= {sticky_replace, sticky_discard, 4'd0, engine_running};
    end

endmodule
