// Slice partition: match table, entry state, pending reads and staging buffer.
// The head of the request queue is matched against every entry in one cycle,
// and in the same cycle a hint allocates, an invalidate cancels, and a read
// either starts its SRAM read, waits in the pending-demand queue or goes to the
// arbiter as a demand read. A request that can do none of these (a full
// pending queue, no credit at the arbiter) holds the head until it can.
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

    // local reset
    reg reset_n_q;

    always @(posedge clk) begin
        reset_n_q <= rst_n;
    end

    wire reset = ~reset_n_q;

    // scan chains are stitched in layout
    wire unused_scan_in = ^scan_in;

    assign scan_out = 20'd0;

    // request queue
    wire        head_valid;
    wire [1:0]  head_op;
    wire [42:0] head_key;
    wire [15:0] head_tag;
    wire        head_take;

    srf_slice_request u_request (
        .clk         (clk),
        .reset       (reset),
        .test_enable (scan_en),
        .req_valid   (req_valid),
        .req_op      (req_op),
        .req_key     (req_key),
        .req_tag     (req_tag),
        .crd_req     (crd_req),
        .head_valid  (head_valid),
        .head_op     (head_op),
        .head_key    (head_key),
        .head_tag    (head_tag),
        .head_take   (head_take)
    );

    wire is_hint = head_valid & (head_op == 2'd0);
    wire is_read = head_valid & (head_op == 2'd1);
    wire is_invalidate = head_valid & head_op[1];

    // match table
    wire [ENTRIES-1:0] allocate;
    wire [ENTRIES-1:0] live;
    wire [ENTRIES-1:0] visible;
    wire [ENTRIES-1:0] staged;
    wire [ENTRIES-1:0] sent;
    wire [ENTRIES-1:0] match;
    wire [5:0]         match_index;
    wire               hint_hit;
    wire [ENTRIES-1:0] pick;
    wire [42:0]        pick_key;

    srf_slice_match #(.ENTRIES(ENTRIES)) u_match (
        .clk         (clk),
        .test_enable (scan_en),
        .key         (head_key),
        .allocate    (allocate),
        .live        (live),
        .visible     (visible),
        .match       (match),
        .match_index (match_index),
        .hint_hit    (hint_hit),
        .pick        (pick),
        .pick_key    (pick_key)
    );

    // outcome of the head request
    wire free_any;
    wire pending_full;
    wire direct_start;
    wire demand_send;
    wire fill_done;
    wire [5:0] fill_entry;

    wire live_hit = |match;
    wire staged_hit = |(match & staged);
    wire sent_hit = |(match & sent);
    wire hint_new = is_hint & ~hint_hit;
    wire hint_allocate = hint_new & ~cfg_throttle & free_any;
    wire read_wait = is_read & live_hit & ~direct_start & ~pending_full;
    wire read_ready = staged_hit | (fill_done & (match_index == fill_entry));

    assign head_take = is_hint | is_invalidate | direct_start | read_wait | demand_send;

    // entry state
    wire [ENTRIES-1:0] waiting;
    wire               reading;
    wire [5:0]         reading_entry;
    wire               pending_ready;
    wire [5:0]         pending_entry;
    wire [15:0]        pending_tag;
    wire               pending_start;
    wire               return_valid;
    wire [5:0]         return_entry;
    wire               return_miss;
    wire               return_filling;
    wire               return_accept;
    wire               return_drop;
    wire               pick_valid;
    wire               pick_prefetch;
    wire               pick_urgent;
    wire               spec_send;
    wire               age_cancel;
    wire               throttle_cancel;
    wire [ENTRIES-1:0] reading_select = reading ? {{(ENTRIES-1){1'b0}}, 1'b1} << reading_entry : {ENTRIES{1'b0}};

    srf_slice_entries #(.ENTRIES(ENTRIES)) u_entries (
        .clk              (clk),
        .reset            (reset),
        .test_enable      (scan_en),
        .allocate_request (hint_allocate),
        .allocate         (allocate),
        .free_any         (free_any),
        .live             (live),
        .visible          (visible),
        .staged           (staged),
        .sent             (sent),
        .match            (match),
        .match_cancel     (is_invalidate),
        .match_wait       (read_wait),
        .match_start      (direct_start),
        .waiting          (waiting),
        .reading          (reading_select),
        .pending_start    (pending_start),
        .pending_entry    (pending_entry),
        .return_valid     (return_valid),
        .return_entry     (return_entry),
        .return_miss      (return_miss),
        .return_filling   (return_filling),
        .return_accept    (return_accept),
        .return_drop      (return_drop),
        .fill_done        (fill_done),
        .fill_entry       (fill_entry),
        .pick_valid       (pick_valid),
        .pick             (pick),
        .pick_prefetch    (pick_prefetch),
        .pick_urgent      (pick_urgent),
        .pick_send        (spec_send),
        .bq_ack           (bq_ack),
        .bq_ack_issued    (bq_ack_issued),
        .bq_ack_spec      (bq_ack_spec),
        .bq_ack_entry     (bq_ack_entry),
        .throttle         (cfg_throttle),
        .age_tick         (cfg_age_tick),
        .age_limit        (cfg_age_limit),
        .age_cancel       (age_cancel),
        .throttle_cancel  (throttle_cancel)
    );

    // pending-demand queue
    srf_slice_pending #(.ENTRIES(ENTRIES), .SLOTS(4)) u_pending (
        .clk         (clk),
        .reset       (reset),
        .test_enable (scan_en),
        .push        (read_wait),
        .push_entry  (match_index),
        .push_tag    (head_tag),
        .push_ready  (read_ready),
        .full        (pending_full),
        .fill_done   (fill_done),
        .fill_entry  (fill_entry),
        .ready_any   (pending_ready),
        .ready_entry (pending_entry),
        .ready_tag   (pending_tag),
        .start       (pending_start),
        .waiting     (waiting)
    );

    // staging buffer
    srf_slice_staging u_staging (
        .clk            (clk),
        .reset          (reset),
        .test_enable    (scan_en),
        .direct_request (is_read),
        .direct_hit     (staged_hit),
        .direct_entry   (match_index),
        .direct_tag     (head_tag),
        .direct_start   (direct_start),
        .pending_ready  (pending_ready),
        .pending_entry  (pending_entry),
        .pending_tag    (pending_tag),
        .pending_start  (pending_start),
        .reading        (reading),
        .reading_entry  (reading_entry),
        .ret_valid      (ret_valid),
        .ret_entry      (ret_entry),
        .ret_miss       (ret_miss),
        .ret_data       (ret_data),
        .return_valid   (return_valid),
        .return_entry   (return_entry),
        .return_miss    (return_miss),
        .return_filling (return_filling),
        .return_accept  (return_accept),
        .crd_fill       (crd_fill),
        .fill_done      (fill_done),
        .fill_entry     (fill_entry),
        .gat_valid      (gat_valid),
        .gat_tag        (gat_tag),
        .gat_data       (gat_data),
        .gat_ready      (gat_ready)
    );

    // backend requests
    wire [5:0] pick_entry;

    srf_slice_encode #(.WIDTH(ENTRIES), .BITS(6)) u_pick_encode (
        .onehot (pick),
        .index  (pick_entry)
    );

    srf_slice_backend u_backend (
        .clk              (clk),
        .reset            (reset),
        .test_enable      (scan_en),
        .demand_request   (is_read & ~live_hit),
        .demand_tag       (head_tag),
        .demand_key       (head_key),
        .demand_send      (demand_send),
        .spec_request     (pick_valid),
        .spec_prefetch    (pick_prefetch),
        .spec_urgent      (pick_urgent),
        .spec_entry       (pick_entry),
        .spec_key         (pick_key),
        .spec_send        (spec_send),
        .promote          (read_wait & sent_hit),
        .promote_entry    (match_index),
        .bq_valid         (bq_valid),
        .bq_kind          (bq_kind),
        .bq_urgent        (bq_urgent),
        .bq_id            (bq_id),
        .bq_key           (bq_key),
        .bq_promote       (bq_promote),
        .bq_promote_entry (bq_promote_entry),
        .bq_ack           (bq_ack)
    );

    // events
    reg [10:0] events;

    always @(posedge clk) begin
        if (reset) begin
            events <= 11'd0;
        end else begin
            events[0] <= hint_allocate;
            events[1] <= is_hint & hint_hit;
            events[2] <= hint_new & ~cfg_throttle & ~free_any;
            events[3] <= hint_new & cfg_throttle;
            events[4] <= direct_start | (read_wait & staged_hit);
            events[5] <= read_wait & ~staged_hit;
            events[6] <= demand_send;
            events[7] <= is_invalidate & live_hit;
            events[8] <= age_cancel;
            events[9] <= throttle_cancel;
            events[10] <= return_drop;
        end
    end

    assign evt_hint_alloc = events[0];
    assign evt_hint_drop_dup = events[1];
    assign evt_hint_drop_full = events[2];
    assign evt_hint_drop_throttle = events[3];
    assign evt_read_staged = events[4];
    assign evt_read_inflight = events[5];
    assign evt_read_demand = events[6];
    assign evt_invalidate = events[7];
    assign evt_age_cancel = events[8];
    assign evt_throttle_cancel = events[9];
    assign evt_return_drop = events[10];

endmodule
