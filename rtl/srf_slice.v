// Slice partition: match table, entry state, pending reads and staging buffer
module srf_slice #(
    parameter ENTRIES = 64
) (
    input  wire         clk,
    input  wire         rst_n,

    // requests from the ingress
    input  wire         req_valid,
    input  wire [1:0]   req_op,
    input  wire [42:0]  req_key,
    input  wire [15:0]  req_tag,
    output wire         crd_req,

    // returns from the return bus
    input  wire         ret_valid,
    input  wire [5:0]   ret_entry,
    input  wire         ret_miss,
    input  wire [511:0] ret_data,
    output wire         crd_fill,

    // lines to the gather bus
    output wire         gat_valid,
    output wire [15:0]  gat_tag,
    output wire [511:0] gat_data,
    input  wire         gat_ready,

    // backend requests to the arbiter
    output wire         bq_valid,
    output wire [1:0]   bq_kind,
    output wire         bq_urgent,
    output wire [15:0]  bq_id,
    output wire [42:0]  bq_key,
    output wire         bq_promote,
    output wire [5:0]   bq_promote_entry,
    input  wire         bq_ack,
    input  wire         bq_ack_issued,
    input  wire         bq_ack_spec,
    input  wire [5:0]   bq_ack_entry,

    // configuration
    input  wire         cfg_throttle,
    input  wire         cfg_age_tick,
    input  wire [7:0]   cfg_age_limit,

    // events
    output wire         evt_hint_alloc,
    output wire         evt_hint_drop_dup,
    output wire         evt_hint_drop_full,
    output wire         evt_hint_drop_throttle,
    output wire         evt_read_staged,
    output wire         evt_read_inflight,
    output wire         evt_read_demand,
    output wire         evt_invalidate,
    output wire         evt_age_cancel,
    output wire         evt_throttle_cancel,
    output wire         evt_return_drop,

    // scan
    input  wire         scan_en,
    input  wire [19:0]  scan_in,
    output wire [19:0]  scan_out
);

endmodule
