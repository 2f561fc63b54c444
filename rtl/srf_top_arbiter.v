// Backend arbiter at the east end.
// Each slice feeds a queue of four slots, and the arbiter looks at the eight
// heads. Urgent heads (demand reads, urgent or promoted lookups and prefetches)
// go first, round robin over the slices, then speculative heads in a second
// round robin, each slice at most once every four cycles and only while not
// throttled. One request is sent a cycle at most, and only with a credit. A
// demand read also needs a free demand tag table entry. While throttled, every
// speculative head that is not urgent is withdrawn. Every request leaving a
// queue is acknowledged to its slice.
module srf_top_arbiter (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         core_stage,
    input  wire         core_live,

    input  wire [7:0]   push,
    input  wire [15:0]  push_kind,
    input  wire [7:0]   push_urgent,
    input  wire [127:0] push_id,
    input  wire [343:0] push_key,
    input  wire [7:0]   promote,
    input  wire [47:0]  promote_entry,

    input  wire         credit_free,
    input  wire         throttled,
    input  wire         table_free,
    input  wire [6:0]   table_free_index,

    output wire         issue,
    output wire         alloc,
    output wire [6:0]   alloc_index,
    output wire [15:0]  alloc_tag,

    output reg          breq_valid,
    output wire [63:0]  breq_req,

    output reg  [7:0]   ack,
    output reg  [7:0]   ack_issued,
    output reg  [7:0]   ack_spec,
    output reg  [47:0]  ack_entry
);

reg run;

always @(posedge clk)
    run <= core_stage & core_live;

// queues
wire [7:0]   head_valid;
wire [7:0]   head_demand;
wire [15:0]  head_kind;
wire [7:0]   head_urgent;
wire [127:0] head_id;
wire [343:0] head_key;
wire [7:0]   pop;

genvar q;

generate
    for (q = 0; q < 8; q = q + 1) begin : g_queue
        srf_top_queue u_queue (
            .clk(clk),
            .scan_en(scan_en),
            .run(run),
            .push(push[q]),
            .push_kind(push_kind[2*q +: 2]),
            .push_urgent(push_urgent[q]),
            .push_id(push_id[16*q +: 16]),
            .push_key(push_key[43*q +: 43]),
            .promote(promote[q]),
            .promote_entry(promote_entry[6*q +: 6]),
            .pop(pop[q]),
            .head_valid(head_valid[q]),
            .head_demand(head_demand[q]),
            .head_urgent(head_urgent[q]),
            .head_kind(head_kind[2*q +: 2]),
            .head_id(head_id[16*q +: 16]),
            .head_key(head_key[43*q +: 43])
        );
    end
endgenerate

// head classes
reg [7:0]  urgent_request;
reg [7:0]  spec_request;
reg [7:0]  withdraw;
reg [15:0] spacing_count;
integer    s;

always @* begin
    for (s = 0; s < 8; s = s + 1) begin
        urgent_request[s] = head_valid[s] & (head_demand[s] ? table_free : head_urgent[s]);
        spec_request[s] = head_valid[s] & ~head_demand[s] & ~head_urgent[s] & ~throttled & (spacing_count[2*s +: 2] == 2'd0);
        withdraw[s] = head_valid[s] & ~head_demand[s] & ~head_urgent[s] & throttled;
    end
end

// round robin, urgent first
reg  [2:0] urgent_pointer;
reg  [2:0] spec_pointer;
reg  [7:0] urgent_mask;
reg  [7:0] spec_mask;
wire [7:0] urgent_grant;
wire [7:0] spec_grant;
wire [2:0] urgent_slice;
wire [2:0] spec_slice;
wire       urgent_found = |urgent_request;
wire       spec_found = |spec_request;

always @* begin
    for (s = 0; s < 8; s = s + 1) begin
        urgent_mask[s] = s[2:0] >= urgent_pointer;
        spec_mask[s] = s[2:0] >= spec_pointer;
    end
end

srf_top_first u_urgent_first (
    .upper(urgent_request & urgent_mask),
    .request(urgent_request),
    .grant(urgent_grant),
    .index(urgent_slice)
);

srf_top_first u_spec_first (
    .upper(spec_request & spec_mask),
    .request(spec_request),
    .grant(spec_grant),
    .index(spec_slice)
);

wire       take_urgent = credit_free & urgent_found;
wire       take_spec = credit_free & ~urgent_found & spec_found;
wire [7:0] grant = take_urgent ? urgent_grant : (take_spec ? spec_grant : 8'd0);
wire [2:0] grant_slice = urgent_found ? urgent_slice : spec_slice;

assign issue = take_urgent | take_spec;
assign pop = grant | withdraw;

always @(posedge clk) begin
    if (!run) begin
        urgent_pointer <= 3'd0;
        spec_pointer <= 3'd0;
    end else begin
        if (take_urgent)
            urgent_pointer <= urgent_slice + 3'd1;
        if (take_spec)
            spec_pointer <= spec_slice + 3'd1;
    end
end

// spacing of speculative requests in each slice
always @(posedge clk) begin
    for (s = 0; s < 8; s = s + 1) begin
        if (!run)
            spacing_count[2*s +: 2] <= 2'd0;
        else if (grant[s] & ~head_demand[s])
            spacing_count[2*s +: 2] <= 2'd3;
        else if (spacing_count[2*s +: 2] != 2'd0)
            spacing_count[2*s +: 2] <= spacing_count[2*s +: 2] - 2'd1;
    end
end

// granted head
reg [1:0]  pick_kind;
reg [15:0] pick_id;
reg [42:0] pick_key;

always @* begin
    pick_kind = 2'd0;
    pick_id = 16'd0;
    pick_key = 43'd0;
    for (s = 0; s < 8; s = s + 1) begin
        pick_kind = pick_kind | ({2{grant[s]}} & head_kind[2*s +: 2]);
        pick_id = pick_id | ({16{grant[s]}} & head_id[16*s +: 16]);
        pick_key = pick_key | ({43{grant[s]}} & head_key[43*s +: 43]);
    end
end

wire       pick_demand = |(grant & head_demand);
wire [9:0] pick_backend_id = pick_demand ? {3'b100, table_free_index} : {1'b0, grant_slice, pick_id[5:0]};

assign alloc = issue & pick_demand;
assign alloc_index = table_free_index;
assign alloc_tag = pick_id;

// backend request register
reg [57:0] request;

wire request_clk;

srf_clock_gate u_gate_request (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(request_clk)
);

always @(posedge request_clk)
    request <= {pick_key, grant_slice, pick_backend_id, pick_kind};

always @(posedge clk) begin
    if (!run)
        breq_valid <= 1'b0;
    else
        breq_valid <= issue;
end

assign breq_req = {6'd0, request};

// acknowledgements
always @(posedge clk) begin
    for (s = 0; s < 8; s = s + 1) begin
        ack_issued[s] <= grant[s];
        ack_spec[s] <= ~head_demand[s];
        ack_entry[6*s +: 6] <= head_id[16*s +: 6];
    end
end

always @(posedge clk) begin
    if (!run)
        ack <= 8'd0;
    else
        ack <= pop;
end

endmodule
