// Backend request port of the slice to the top's arbiter.
// One request a cycle is sent while the slice holds one of its four credits at
// the arbiter, and each acknowledgement returns one. A demand read of the head
// request goes ahead of the speculative requests of waiting entries.
module srf_slice_backend (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_enable,

    input  wire        demand_request,
    input  wire [15:0] demand_tag,
    input  wire [42:0] demand_key,
    output wire        demand_send,

    input  wire        spec_request,
    input  wire        spec_prefetch,
    input  wire        spec_urgent,
    input  wire [5:0]  spec_entry,
    input  wire [42:0] spec_key,
    output wire        spec_send,

    input  wire        promote,
    input  wire [5:0]  promote_entry,

    output reg         bq_valid,
    output reg  [1:0]  bq_kind,
    output reg         bq_urgent,
    output reg  [15:0] bq_id,
    output reg  [42:0] bq_key,
    output reg         bq_promote,
    output reg  [5:0]  bq_promote_entry,
    input  wire        bq_ack
);

    reg  [2:0] credits;

    wire credit = credits != 3'd0;
    wire send = demand_send | spec_send;

    assign demand_send = demand_request & credit;
    assign spec_send = spec_request & credit & ~demand_request;

    // credits at the arbiter
    always @(posedge clk) begin
        if (reset) begin
            credits <= 3'd4;
        end else if (send & ~bq_ack) begin
            credits <= credits - 3'd1;
        end else if (bq_ack & ~send) begin
            credits <= credits + 3'd1;
        end
    end

    // request register
    wire request_clk;

    srf_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (test_enable),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        if (demand_request) begin
            bq_kind <= 2'd2;
            bq_urgent <= 1'b1;
            bq_id <= demand_tag;
            bq_key <= demand_key;
        end else begin
            bq_kind <= {1'b0, spec_prefetch};
            bq_urgent <= spec_urgent;
            bq_id <= {10'd0, spec_entry};
            bq_key <= spec_key;
        end
    end

    // promotion message
    wire promote_clk;

    srf_clock_gate u_promote_gate (
        .clk         (clk),
        .enable      (promote),
        .test_enable (test_enable),
        .gated_clk   (promote_clk)
    );

    always @(posedge promote_clk) begin
        bq_promote_entry <= promote_entry;
    end

    always @(posedge clk) begin
        if (reset) begin
            bq_valid <= 1'b0;
            bq_promote <= 1'b0;
        end else begin
            bq_valid <= send;
            bq_promote <= promote;
        end
    end

endmodule
