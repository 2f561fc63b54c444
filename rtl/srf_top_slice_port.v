// Register stage at the pins of one slice.
// Every signal between the slice and the far ends of the spine passes one
// register here: backend requests and promotions, their acknowledgements,
// credits, events, configuration and the slice reset.
module srf_top_slice_port (
    input  wire         clk,
    input  wire         core_stage,
    input  wire         core_live,
    input  wire         core_slice,
    output reg          slice_rst_n,

    // backend requests from the slice
    input  wire         bq_valid,
    input  wire [1:0]   bq_kind,
    input  wire         bq_urgent,
    input  wire [15:0]  bq_id,
    input  wire [42:0]  bq_key,
    input  wire         bq_promote,
    input  wire [5:0]   bq_promote_entry,
    output reg          queue_push,
    output reg  [1:0]   queue_kind,
    output reg          queue_urgent,
    output reg  [15:0]  queue_id,
    output reg  [42:0]  queue_key,
    output reg          queue_promote,
    output reg  [5:0]   queue_promote_entry,

    // acknowledgements to the slice
    input  wire         ack,
    input  wire         ack_issued,
    input  wire         ack_spec,
    input  wire [5:0]   ack_entry,
    output reg          bq_ack,
    output reg          bq_ack_issued,
    output reg          bq_ack_spec,
    output reg  [5:0]   bq_ack_entry,

    // credits from the slice
    input  wire         crd_req,
    input  wire         crd_fill,
    output reg          credit_req,
    output reg          credit_fill,

    // configuration to the slice
    input  wire         throttle,
    input  wire         age_tick,
    input  wire [7:0]   age_limit,
    output reg          cfg_throttle,
    output reg          cfg_age_tick,
    output reg  [7:0]   cfg_age_limit,

    // events from the slice
    input  wire [10:0]  evt,
    output reg  [10:0]  event_seen
);

reg run;

always @(posedge clk) begin
    run <= core_stage & core_live;
    slice_rst_n <= core_slice & core_live;
end

// payload, no reset
always @(posedge clk) begin
    queue_kind <= bq_kind;
    queue_urgent <= bq_urgent;
    queue_id <= bq_id;
    queue_key <= bq_key;
    queue_promote_entry <= bq_promote_entry;
    bq_ack_issued <= ack_issued;
    bq_ack_spec <= ack_spec;
    bq_ack_entry <= ack_entry;
    cfg_age_limit <= age_limit;
end

// Events are taken only while the slice is out of reset, so a slice that is
// still clearing its state adds nothing to the counters.
always @(posedge clk)
    event_seen <= evt & {11{slice_rst_n}};

always @(posedge clk) begin
    if (!run) begin
        queue_push <= 1'b0;
        queue_promote <= 1'b0;
        bq_ack <= 1'b0;
        credit_req <= 1'b0;
        credit_fill <= 1'b0;
        cfg_throttle <= 1'b1;
        cfg_age_tick <= 1'b0;
    end else begin
        queue_push <= bq_valid;
        queue_promote <= bq_promote;
        bq_ack <= ack;
        credit_req <= crd_req;
        credit_fill <= crd_fill;
        cfg_throttle <= throttle;
        cfg_age_tick <= age_tick;
    end
end

endmodule
