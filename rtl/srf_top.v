// Speculative-read front end of one CXL port
// The unread M2S fields, axil_wstrb and the top's scan inputs are waived here.
/* verilator lint_off UNUSEDSIGNAL */
module srf_top (
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         ctl_rst_n,
    output wire         ctl_phase,

    // M2S requests, west
    input  wire         m2s_valid,
    input  wire [79:0]  m2s_req,
    output wire         m2s_ready,

    // backend returns, west
    input  wire         bret_valid,
    input  wire [9:0]   bret_id,
    input  wire         bret_miss,
    input  wire [511:0] bret_data,
    output wire         bret_ready,

    // backend requests, east
    output wire         breq_valid,
    output wire [63:0]  breq_req,
    input  wire         breq_credit,

    // S2M DRS, east
    output wire         drs_valid,
    output wire [15:0]  drs_tag,
    output wire [511:0] drs_data,
    input  wire         drs_ready,

    // AXI4-Lite, south
    input  wire         axil_awvalid,
    output wire         axil_awready,
    input  wire [11:0]  axil_awaddr,
    input  wire         axil_wvalid,
    output wire         axil_wready,
    input  wire [31:0]  axil_wdata,
    input  wire [3:0]   axil_wstrb,
    output wire         axil_bvalid,
    input  wire         axil_bready,
    output wire [1:0]   axil_bresp,
    input  wire         axil_arvalid,
    output wire         axil_arready,
    input  wire [11:0]  axil_araddr,
    output wire         axil_rvalid,
    input  wire         axil_rready,
    output wire [31:0]  axil_rdata,
    output wire [1:0]   axil_rresp,

    // scan, south
    input  wire         scan_en,
    input  wire [193:0] scan_in,
    output wire [193:0] scan_out
);
/* verilator lint_on UNUSEDSIGNAL */

// resets and control clock
wire core_live;
wire core_slice;
wire core_stage;
wire ctl_live;
wire ctl_run;
wire ctl_clk;
wire ctl_edge;

srf_top_reset u_reset (
    .clk(clk),
    .ctl_clk(ctl_clk),
    .core_rst_n(core_rst_n),
    .ctl_rst_n(ctl_rst_n),
    .core_live(core_live),
    .core_slice(core_slice),
    .core_stage(core_stage),
    .ctl_live(ctl_live),
    .ctl_run(ctl_run)
);

srf_top_clock u_clock (
    .clk(clk),
    .scan_en(scan_en),
    .core_live(core_live),
    .ctl_live(ctl_live),
    .ctl_clk(ctl_clk),
    .ctl_phase(ctl_phase),
    .ctl_edge(ctl_edge)
);

// slice-side buses
wire [7:0]    slice_rst_n;
wire [7:0]    req_valid;
wire [1:0]    req_op;
wire [42:0]   req_key;
wire [15:0]   req_tag;
wire [7:0]    crd_req;
wire [7:0]    ret_valid;
wire [5:0]    west_entry;
wire          west_miss;
wire [511:0]  west_data;
wire [5:0]    east_entry;
wire          east_miss;
wire [511:0]  east_data;
wire [7:0]    crd_fill;
wire [7:0]    gat_valid;
wire [127:0]  gat_tag;
wire [4095:0] gat_data;
wire [7:0]    gat_ready;
wire [7:0]    bq_valid;
wire [15:0]   bq_kind;
wire [7:0]    bq_urgent;
wire [127:0]  bq_id;
wire [343:0]  bq_key;
wire [7:0]    bq_promote;
wire [47:0]   bq_promote_entry;
wire [7:0]    bq_ack;
wire [7:0]    bq_ack_issued;
wire [7:0]    bq_ack_spec;
wire [47:0]   bq_ack_entry;
wire [7:0]    cfg_throttle;
wire [7:0]    cfg_age_tick;
wire [63:0]   cfg_age_limit;
wire [87:0]   evt;

// ingress
wire evt_opcode_drop;
wire [7:0] credit_req;

srf_top_ingress u_ingress (
    .clk(clk),
    .scan_en(scan_en),
    .core_stage(core_stage),
    .core_live(core_live),
    .m2s_valid(m2s_valid),
    .m2s_opcode(m2s_req[3:0]),
    .m2s_tag(m2s_req[26:11]),
    .m2s_address(m2s_req[72:27]),
    .m2s_ready(m2s_ready),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_key(req_key),
    .req_tag(req_tag),
    .crd_req(credit_req),
    .evt_opcode_drop(evt_opcode_drop)
);

// return broadcast
wire [7:0]   credit_fill;
wire         demand_pop;
wire         demand_drop;
wire         demand_valid;
wire [6:0]   demand_index;
wire [511:0] demand_data;

srf_top_return u_return (
    .clk(clk),
    .scan_en(scan_en),
    .core_stage(core_stage),
    .core_live(core_live),
    .bret_valid(bret_valid),
    .bret_id(bret_id),
    .bret_miss(bret_miss),
    .bret_data(bret_data),
    .bret_ready(bret_ready),
    .crd_fill(credit_fill),
    .demand_pop(demand_pop),
    .demand_drop(demand_drop),
    .ret_valid(ret_valid),
    .west_entry(west_entry),
    .west_miss(west_miss),
    .west_data(west_data),
    .east_entry(east_entry),
    .east_miss(east_miss),
    .east_data(east_data),
    .demand_valid(demand_valid),
    .demand_index(demand_index),
    .demand_data(demand_data)
);

// slice ports
wire         throttled;
wire         age_tick;
wire [7:0]   core_age_limit;
wire [7:0]   arbiter_ack;
wire [7:0]   arbiter_ack_issued;
wire [7:0]   arbiter_ack_spec;
wire [47:0]  arbiter_ack_entry;
wire [7:0]   queue_push;
wire [15:0]  queue_kind;
wire [7:0]   queue_urgent;
wire [127:0] queue_id;
wire [343:0] queue_key;
wire [7:0]   queue_promote;
wire [47:0]  queue_promote_entry;
wire [87:0]  event_seen;

genvar p;

generate
    for (p = 0; p < 8; p = p + 1) begin : g_port
        srf_top_slice_port u_port (
            .clk(clk),
            .core_stage(core_stage),
            .core_live(core_live),
            .core_slice(core_slice),
            .slice_rst_n(slice_rst_n[p]),
            .bq_valid(bq_valid[p]),
            .bq_kind(bq_kind[2*p +: 2]),
            .bq_urgent(bq_urgent[p]),
            .bq_id(bq_id[16*p +: 16]),
            .bq_key(bq_key[43*p +: 43]),
            .bq_promote(bq_promote[p]),
            .bq_promote_entry(bq_promote_entry[6*p +: 6]),
            .queue_push(queue_push[p]),
            .queue_kind(queue_kind[2*p +: 2]),
            .queue_urgent(queue_urgent[p]),
            .queue_id(queue_id[16*p +: 16]),
            .queue_key(queue_key[43*p +: 43]),
            .queue_promote(queue_promote[p]),
            .queue_promote_entry(queue_promote_entry[6*p +: 6]),
            .ack(arbiter_ack[p]),
            .ack_issued(arbiter_ack_issued[p]),
            .ack_spec(arbiter_ack_spec[p]),
            .ack_entry(arbiter_ack_entry[6*p +: 6]),
            .bq_ack(bq_ack[p]),
            .bq_ack_issued(bq_ack_issued[p]),
            .bq_ack_spec(bq_ack_spec[p]),
            .bq_ack_entry(bq_ack_entry[6*p +: 6]),
            .crd_req(crd_req[p]),
            .crd_fill(crd_fill[p]),
            .credit_req(credit_req[p]),
            .credit_fill(credit_fill[p]),
            .throttle(throttled),
            .age_tick(age_tick),
            .age_limit(core_age_limit),
            .cfg_throttle(cfg_throttle[p]),
            .cfg_age_tick(cfg_age_tick[p]),
            .cfg_age_limit(cfg_age_limit[8*p +: 8]),
            .evt(evt[11*p +: 11]),
            .event_seen(event_seen[11*p +: 11])
        );
    end
endgenerate

// backend arbiter, credits and demand tag table
wire        issue;
wire        credit_free;
wire [7:0]  credits;
wire        table_free;
wire [6:0]  table_free_index;
wire        alloc;
wire [6:0]  alloc_index;
wire [15:0] alloc_tag;
wire        release_line;
wire [6:0]  release_index;
wire [6:0]  lookup_index;
wire [15:0] lookup_tag;
wire [6:0]  check_index;
wire        check_in_use;
wire        check_taken;
wire [7:0]  credit_floor;
wire [7:0]  credit_resume;
wire [7:0]  age_limit;

srf_top_arbiter u_arbiter (
    .clk(clk),
    .scan_en(scan_en),
    .core_stage(core_stage),
    .core_live(core_live),
    .push(queue_push),
    .push_kind(queue_kind),
    .push_urgent(queue_urgent),
    .push_id(queue_id),
    .push_key(queue_key),
    .promote(queue_promote),
    .promote_entry(queue_promote_entry),
    .credit_free(credit_free),
    .throttled(throttled),
    .table_free(table_free),
    .table_free_index(table_free_index),
    .issue(issue),
    .alloc(alloc),
    .alloc_index(alloc_index),
    .alloc_tag(alloc_tag),
    .breq_valid(breq_valid),
    .breq_req(breq_req),
    .ack(arbiter_ack),
    .ack_issued(arbiter_ack_issued),
    .ack_spec(arbiter_ack_spec),
    .ack_entry(arbiter_ack_entry)
);

srf_top_throttle u_throttle (
    .clk(clk),
    .core_stage(core_stage),
    .core_live(core_live),
    .breq_credit(breq_credit),
    .issue(issue),
    .credit_floor(credit_floor),
    .credit_resume(credit_resume),
    .age_limit(age_limit),
    .credits(credits),
    .credit_free(credit_free),
    .throttled(throttled),
    .age_tick(age_tick),
    .core_age_limit(core_age_limit)
);

srf_top_tag_table u_tag_table (
    .clk(clk),
    .scan_en(scan_en),
    .core_stage(core_stage),
    .core_live(core_live),
    .alloc(alloc),
    .alloc_index(alloc_index),
    .alloc_tag(alloc_tag),
    .free_found(table_free),
    .free_index(table_free_index),
    .release_line(release_line),
    .release_index(release_index),
    .lookup_index(lookup_index),
    .lookup_tag(lookup_tag),
    .check_index(check_index),
    .check_in_use(check_in_use),
    .return_taken(check_taken)
);

// egress, merge points at columns 0 and 2, registers at columns 1 and 3
wire [1:0]   column0_ready;
wire         column0_valid;
wire [527:0] column0_payload;
wire [2:0]   column1_ready;
wire         column1_valid;
wire [527:0] column1_payload;
wire [2:0]   column2_ready;
wire         column2_valid;
wire [527:0] column2_payload;
wire [2:0]   column3_ready;
wire         bus_valid;
wire [527:0] bus_payload;
wire         bus_ready;

// Column 0 merges slices 0 and 4 without a register.
srf_top_wrr #(
    .SOURCES(2),
    .SLOTS(2),
    .MAP(6'o10),
    .WIDTH(528)
) u_gather_column0 (
    .clk(clk),
    .core_stage(core_stage),
    .core_live(core_live),
    .source_valid({gat_valid[4], gat_valid[0]}),
    .source_payload({gat_tag[64 +: 16], gat_data[2048 +: 512], gat_tag[0 +: 16], gat_data[0 +: 512]}),
    .source_ready(column0_ready),
    .out_valid(column0_valid),
    .out_payload(column0_payload),
    .out_ready(column1_ready[0])
);

// Column 1 gives the column 0 bus two slots in four, for its two slices.
srf_top_gather #(
    .SOURCES(3),
    .SLOTS(4),
    .MAP(12'o2010),
    .WIDTH(528)
) u_gather_column1 (
    .clk(clk),
    .scan_en(scan_en),
    .core_stage(core_stage),
    .core_live(core_live),
    .source_valid({gat_valid[5], gat_valid[1], column0_valid}),
    .source_payload({gat_tag[80 +: 16], gat_data[2560 +: 512], gat_tag[16 +: 16], gat_data[512 +: 512], column0_payload}),
    .source_ready(column1_ready),
    .out_valid(column1_valid),
    .out_payload(column1_payload),
    .out_take(column2_ready[0])
);

// Column 2 merges the column 1 register, four slots in six, with slices 2
// and 6, without a register. Keep the slot orders of columns 2 and 3 as they
// are. With others, a burst of hits across the slices in order can make a
// line wait at both merges, and its slice then holds its next hit past the
// latency limit.
srf_top_wrr #(
    .SOURCES(3),
    .SLOTS(6),
    .MAP(18'o102000),
    .WIDTH(528)
) u_gather_column2 (
    .clk(clk),
    .core_stage(core_stage),
    .core_live(core_live),
    .source_valid({gat_valid[6], gat_valid[2], column1_valid}),
    .source_payload({gat_tag[96 +: 16], gat_data[3072 +: 512], gat_tag[32 +: 16], gat_data[1024 +: 512], column1_payload}),
    .source_ready(column2_ready),
    .out_valid(column2_valid),
    .out_payload(column2_payload),
    .out_ready(column3_ready[0])
);

// Column 3 gives the column 2 bus six slots in eight.
srf_top_gather #(
    .SOURCES(3),
    .SLOTS(8),
    .MAP(24'o12000000),
    .WIDTH(528)
) u_gather_column3 (
    .clk(clk),
    .scan_en(scan_en),
    .core_stage(core_stage),
    .core_live(core_live),
    .source_valid({gat_valid[7], gat_valid[3], column2_valid}),
    .source_payload({gat_tag[112 +: 16], gat_data[3584 +: 512], gat_tag[48 +: 16], gat_data[1536 +: 512], column2_payload}),
    .source_ready(column3_ready),
    .out_valid(bus_valid),
    .out_payload(bus_payload),
    .out_take(bus_ready)
);

assign gat_ready = {column3_ready[2], column2_ready[2], column1_ready[2], column0_ready[1], column3_ready[1], column2_ready[1], column1_ready[1], column0_ready[0]};

// east stage and DRS register
wire evt_return_drop;
wire evt_drs_line;

srf_top_egress u_egress (
    .clk(clk),
    .scan_en(scan_en),
    .core_stage(core_stage),
    .core_live(core_live),
    .bus_valid(bus_valid),
    .bus_payload(bus_payload),
    .bus_ready(bus_ready),
    .demand_valid(demand_valid),
    .demand_index(demand_index),
    .demand_data(demand_data),
    .demand_pop(demand_pop),
    .demand_drop(demand_drop),
    .check_index(check_index),
    .check_in_use(check_in_use),
    .check_taken(check_taken),
    .lookup_index(lookup_index),
    .lookup_tag(lookup_tag),
    .release_line(release_line),
    .release_index(release_index),
    .drs_valid(drs_valid),
    .drs_tag(drs_tag),
    .drs_data(drs_data),
    .drs_ready(drs_ready),
    .evt_return_drop(evt_return_drop),
    .evt_drs_line(evt_drs_line)
);

// events, registers and counters
wire [64:0] accumulated;

srf_top_events u_events (
    .clk(clk),
    .ctl_edge(ctl_edge),
    .slice_events(event_seen),
    .opcode_drop(evt_opcode_drop),
    .return_drop(evt_return_drop),
    .drs_line(evt_drs_line),
    .accumulated(accumulated)
);

srf_top_regs u_regs (
    .ctl_clk(ctl_clk),
    .ctl_live(ctl_live),
    .ctl_run(ctl_run),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata[7:0]),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .accumulated(accumulated),
    .credits(credits),
    .throttled(throttled),
    .credit_floor(credit_floor),
    .credit_resume(credit_resume),
    .age_limit(age_limit)
);

// slices, south row 0 to 3 and north row 4 to 7
srf_slice u_slice_0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .req_valid(req_valid[0]),
    .req_op(req_op),
    .req_key(req_key),
    .req_tag(req_tag),
    .crd_req(crd_req[0]),
    .ret_valid(ret_valid[0]),
    .ret_entry(west_entry),
    .ret_miss(west_miss),
    .ret_data(west_data),
    .crd_fill(crd_fill[0]),
    .gat_valid(gat_valid[0]),
    .gat_tag(gat_tag[0 +: 16]),
    .gat_data(gat_data[0 +: 512]),
    .gat_ready(gat_ready[0]),
    .bq_valid(bq_valid[0]),
    .bq_kind(bq_kind[0 +: 2]),
    .bq_urgent(bq_urgent[0]),
    .bq_id(bq_id[0 +: 16]),
    .bq_key(bq_key[0 +: 43]),
    .bq_promote(bq_promote[0]),
    .bq_promote_entry(bq_promote_entry[0 +: 6]),
    .bq_ack(bq_ack[0]),
    .bq_ack_issued(bq_ack_issued[0]),
    .bq_ack_spec(bq_ack_spec[0]),
    .bq_ack_entry(bq_ack_entry[0 +: 6]),
    .cfg_throttle(cfg_throttle[0]),
    .cfg_age_tick(cfg_age_tick[0]),
    .cfg_age_limit(cfg_age_limit[0 +: 8]),
    .evt_hint_alloc(evt[0]),
    .evt_hint_drop_dup(evt[1]),
    .evt_hint_drop_full(evt[2]),
    .evt_hint_drop_throttle(evt[3]),
    .evt_read_staged(evt[4]),
    .evt_read_inflight(evt[5]),
    .evt_read_demand(evt[6]),
    .evt_invalidate(evt[7]),
    .evt_age_cancel(evt[8]),
    .evt_throttle_cancel(evt[9]),
    .evt_return_drop(evt[10]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:0]),
    .scan_out(scan_out[19:0])
);

srf_slice u_slice_1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .req_valid(req_valid[1]),
    .req_op(req_op),
    .req_key(req_key),
    .req_tag(req_tag),
    .crd_req(crd_req[1]),
    .ret_valid(ret_valid[1]),
    .ret_entry(west_entry),
    .ret_miss(west_miss),
    .ret_data(west_data),
    .crd_fill(crd_fill[1]),
    .gat_valid(gat_valid[1]),
    .gat_tag(gat_tag[16 +: 16]),
    .gat_data(gat_data[512 +: 512]),
    .gat_ready(gat_ready[1]),
    .bq_valid(bq_valid[1]),
    .bq_kind(bq_kind[2 +: 2]),
    .bq_urgent(bq_urgent[1]),
    .bq_id(bq_id[16 +: 16]),
    .bq_key(bq_key[43 +: 43]),
    .bq_promote(bq_promote[1]),
    .bq_promote_entry(bq_promote_entry[6 +: 6]),
    .bq_ack(bq_ack[1]),
    .bq_ack_issued(bq_ack_issued[1]),
    .bq_ack_spec(bq_ack_spec[1]),
    .bq_ack_entry(bq_ack_entry[6 +: 6]),
    .cfg_throttle(cfg_throttle[1]),
    .cfg_age_tick(cfg_age_tick[1]),
    .cfg_age_limit(cfg_age_limit[8 +: 8]),
    .evt_hint_alloc(evt[11]),
    .evt_hint_drop_dup(evt[12]),
    .evt_hint_drop_full(evt[13]),
    .evt_hint_drop_throttle(evt[14]),
    .evt_read_staged(evt[15]),
    .evt_read_inflight(evt[16]),
    .evt_read_demand(evt[17]),
    .evt_invalidate(evt[18]),
    .evt_age_cancel(evt[19]),
    .evt_throttle_cancel(evt[20]),
    .evt_return_drop(evt[21]),
    .scan_en(scan_en),
    .scan_in(scan_in[39:20]),
    .scan_out(scan_out[39:20])
);

srf_slice u_slice_2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .req_valid(req_valid[2]),
    .req_op(req_op),
    .req_key(req_key),
    .req_tag(req_tag),
    .crd_req(crd_req[2]),
    .ret_valid(ret_valid[2]),
    .ret_entry(east_entry),
    .ret_miss(east_miss),
    .ret_data(east_data),
    .crd_fill(crd_fill[2]),
    .gat_valid(gat_valid[2]),
    .gat_tag(gat_tag[32 +: 16]),
    .gat_data(gat_data[1024 +: 512]),
    .gat_ready(gat_ready[2]),
    .bq_valid(bq_valid[2]),
    .bq_kind(bq_kind[4 +: 2]),
    .bq_urgent(bq_urgent[2]),
    .bq_id(bq_id[32 +: 16]),
    .bq_key(bq_key[86 +: 43]),
    .bq_promote(bq_promote[2]),
    .bq_promote_entry(bq_promote_entry[12 +: 6]),
    .bq_ack(bq_ack[2]),
    .bq_ack_issued(bq_ack_issued[2]),
    .bq_ack_spec(bq_ack_spec[2]),
    .bq_ack_entry(bq_ack_entry[12 +: 6]),
    .cfg_throttle(cfg_throttle[2]),
    .cfg_age_tick(cfg_age_tick[2]),
    .cfg_age_limit(cfg_age_limit[16 +: 8]),
    .evt_hint_alloc(evt[22]),
    .evt_hint_drop_dup(evt[23]),
    .evt_hint_drop_full(evt[24]),
    .evt_hint_drop_throttle(evt[25]),
    .evt_read_staged(evt[26]),
    .evt_read_inflight(evt[27]),
    .evt_read_demand(evt[28]),
    .evt_invalidate(evt[29]),
    .evt_age_cancel(evt[30]),
    .evt_throttle_cancel(evt[31]),
    .evt_return_drop(evt[32]),
    .scan_en(scan_en),
    .scan_in(scan_in[59:40]),
    .scan_out(scan_out[59:40])
);

srf_slice u_slice_3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .req_valid(req_valid[3]),
    .req_op(req_op),
    .req_key(req_key),
    .req_tag(req_tag),
    .crd_req(crd_req[3]),
    .ret_valid(ret_valid[3]),
    .ret_entry(east_entry),
    .ret_miss(east_miss),
    .ret_data(east_data),
    .crd_fill(crd_fill[3]),
    .gat_valid(gat_valid[3]),
    .gat_tag(gat_tag[48 +: 16]),
    .gat_data(gat_data[1536 +: 512]),
    .gat_ready(gat_ready[3]),
    .bq_valid(bq_valid[3]),
    .bq_kind(bq_kind[6 +: 2]),
    .bq_urgent(bq_urgent[3]),
    .bq_id(bq_id[48 +: 16]),
    .bq_key(bq_key[129 +: 43]),
    .bq_promote(bq_promote[3]),
    .bq_promote_entry(bq_promote_entry[18 +: 6]),
    .bq_ack(bq_ack[3]),
    .bq_ack_issued(bq_ack_issued[3]),
    .bq_ack_spec(bq_ack_spec[3]),
    .bq_ack_entry(bq_ack_entry[18 +: 6]),
    .cfg_throttle(cfg_throttle[3]),
    .cfg_age_tick(cfg_age_tick[3]),
    .cfg_age_limit(cfg_age_limit[24 +: 8]),
    .evt_hint_alloc(evt[33]),
    .evt_hint_drop_dup(evt[34]),
    .evt_hint_drop_full(evt[35]),
    .evt_hint_drop_throttle(evt[36]),
    .evt_read_staged(evt[37]),
    .evt_read_inflight(evt[38]),
    .evt_read_demand(evt[39]),
    .evt_invalidate(evt[40]),
    .evt_age_cancel(evt[41]),
    .evt_throttle_cancel(evt[42]),
    .evt_return_drop(evt[43]),
    .scan_en(scan_en),
    .scan_in(scan_in[79:60]),
    .scan_out(scan_out[79:60])
);

srf_slice u_slice_4 (
    .clk(clk),
    .rst_n(slice_rst_n[4]),
    .req_valid(req_valid[4]),
    .req_op(req_op),
    .req_key(req_key),
    .req_tag(req_tag),
    .crd_req(crd_req[4]),
    .ret_valid(ret_valid[4]),
    .ret_entry(west_entry),
    .ret_miss(west_miss),
    .ret_data(west_data),
    .crd_fill(crd_fill[4]),
    .gat_valid(gat_valid[4]),
    .gat_tag(gat_tag[64 +: 16]),
    .gat_data(gat_data[2048 +: 512]),
    .gat_ready(gat_ready[4]),
    .bq_valid(bq_valid[4]),
    .bq_kind(bq_kind[8 +: 2]),
    .bq_urgent(bq_urgent[4]),
    .bq_id(bq_id[64 +: 16]),
    .bq_key(bq_key[172 +: 43]),
    .bq_promote(bq_promote[4]),
    .bq_promote_entry(bq_promote_entry[24 +: 6]),
    .bq_ack(bq_ack[4]),
    .bq_ack_issued(bq_ack_issued[4]),
    .bq_ack_spec(bq_ack_spec[4]),
    .bq_ack_entry(bq_ack_entry[24 +: 6]),
    .cfg_throttle(cfg_throttle[4]),
    .cfg_age_tick(cfg_age_tick[4]),
    .cfg_age_limit(cfg_age_limit[32 +: 8]),
    .evt_hint_alloc(evt[44]),
    .evt_hint_drop_dup(evt[45]),
    .evt_hint_drop_full(evt[46]),
    .evt_hint_drop_throttle(evt[47]),
    .evt_read_staged(evt[48]),
    .evt_read_inflight(evt[49]),
    .evt_read_demand(evt[50]),
    .evt_invalidate(evt[51]),
    .evt_age_cancel(evt[52]),
    .evt_throttle_cancel(evt[53]),
    .evt_return_drop(evt[54]),
    .scan_en(scan_en),
    .scan_in(scan_in[99:80]),
    .scan_out(scan_out[99:80])
);

srf_slice u_slice_5 (
    .clk(clk),
    .rst_n(slice_rst_n[5]),
    .req_valid(req_valid[5]),
    .req_op(req_op),
    .req_key(req_key),
    .req_tag(req_tag),
    .crd_req(crd_req[5]),
    .ret_valid(ret_valid[5]),
    .ret_entry(west_entry),
    .ret_miss(west_miss),
    .ret_data(west_data),
    .crd_fill(crd_fill[5]),
    .gat_valid(gat_valid[5]),
    .gat_tag(gat_tag[80 +: 16]),
    .gat_data(gat_data[2560 +: 512]),
    .gat_ready(gat_ready[5]),
    .bq_valid(bq_valid[5]),
    .bq_kind(bq_kind[10 +: 2]),
    .bq_urgent(bq_urgent[5]),
    .bq_id(bq_id[80 +: 16]),
    .bq_key(bq_key[215 +: 43]),
    .bq_promote(bq_promote[5]),
    .bq_promote_entry(bq_promote_entry[30 +: 6]),
    .bq_ack(bq_ack[5]),
    .bq_ack_issued(bq_ack_issued[5]),
    .bq_ack_spec(bq_ack_spec[5]),
    .bq_ack_entry(bq_ack_entry[30 +: 6]),
    .cfg_throttle(cfg_throttle[5]),
    .cfg_age_tick(cfg_age_tick[5]),
    .cfg_age_limit(cfg_age_limit[40 +: 8]),
    .evt_hint_alloc(evt[55]),
    .evt_hint_drop_dup(evt[56]),
    .evt_hint_drop_full(evt[57]),
    .evt_hint_drop_throttle(evt[58]),
    .evt_read_staged(evt[59]),
    .evt_read_inflight(evt[60]),
    .evt_read_demand(evt[61]),
    .evt_invalidate(evt[62]),
    .evt_age_cancel(evt[63]),
    .evt_throttle_cancel(evt[64]),
    .evt_return_drop(evt[65]),
    .scan_en(scan_en),
    .scan_in(scan_in[119:100]),
    .scan_out(scan_out[119:100])
);

srf_slice u_slice_6 (
    .clk(clk),
    .rst_n(slice_rst_n[6]),
    .req_valid(req_valid[6]),
    .req_op(req_op),
    .req_key(req_key),
    .req_tag(req_tag),
    .crd_req(crd_req[6]),
    .ret_valid(ret_valid[6]),
    .ret_entry(east_entry),
    .ret_miss(east_miss),
    .ret_data(east_data),
    .crd_fill(crd_fill[6]),
    .gat_valid(gat_valid[6]),
    .gat_tag(gat_tag[96 +: 16]),
    .gat_data(gat_data[3072 +: 512]),
    .gat_ready(gat_ready[6]),
    .bq_valid(bq_valid[6]),
    .bq_kind(bq_kind[12 +: 2]),
    .bq_urgent(bq_urgent[6]),
    .bq_id(bq_id[96 +: 16]),
    .bq_key(bq_key[258 +: 43]),
    .bq_promote(bq_promote[6]),
    .bq_promote_entry(bq_promote_entry[36 +: 6]),
    .bq_ack(bq_ack[6]),
    .bq_ack_issued(bq_ack_issued[6]),
    .bq_ack_spec(bq_ack_spec[6]),
    .bq_ack_entry(bq_ack_entry[36 +: 6]),
    .cfg_throttle(cfg_throttle[6]),
    .cfg_age_tick(cfg_age_tick[6]),
    .cfg_age_limit(cfg_age_limit[48 +: 8]),
    .evt_hint_alloc(evt[66]),
    .evt_hint_drop_dup(evt[67]),
    .evt_hint_drop_full(evt[68]),
    .evt_hint_drop_throttle(evt[69]),
    .evt_read_staged(evt[70]),
    .evt_read_inflight(evt[71]),
    .evt_read_demand(evt[72]),
    .evt_invalidate(evt[73]),
    .evt_age_cancel(evt[74]),
    .evt_throttle_cancel(evt[75]),
    .evt_return_drop(evt[76]),
    .scan_en(scan_en),
    .scan_in(scan_in[139:120]),
    .scan_out(scan_out[139:120])
);

srf_slice u_slice_7 (
    .clk(clk),
    .rst_n(slice_rst_n[7]),
    .req_valid(req_valid[7]),
    .req_op(req_op),
    .req_key(req_key),
    .req_tag(req_tag),
    .crd_req(crd_req[7]),
    .ret_valid(ret_valid[7]),
    .ret_entry(east_entry),
    .ret_miss(east_miss),
    .ret_data(east_data),
    .crd_fill(crd_fill[7]),
    .gat_valid(gat_valid[7]),
    .gat_tag(gat_tag[112 +: 16]),
    .gat_data(gat_data[3584 +: 512]),
    .gat_ready(gat_ready[7]),
    .bq_valid(bq_valid[7]),
    .bq_kind(bq_kind[14 +: 2]),
    .bq_urgent(bq_urgent[7]),
    .bq_id(bq_id[112 +: 16]),
    .bq_key(bq_key[301 +: 43]),
    .bq_promote(bq_promote[7]),
    .bq_promote_entry(bq_promote_entry[42 +: 6]),
    .bq_ack(bq_ack[7]),
    .bq_ack_issued(bq_ack_issued[7]),
    .bq_ack_spec(bq_ack_spec[7]),
    .bq_ack_entry(bq_ack_entry[42 +: 6]),
    .cfg_throttle(cfg_throttle[7]),
    .cfg_age_tick(cfg_age_tick[7]),
    .cfg_age_limit(cfg_age_limit[56 +: 8]),
    .evt_hint_alloc(evt[77]),
    .evt_hint_drop_dup(evt[78]),
    .evt_hint_drop_full(evt[79]),
    .evt_hint_drop_throttle(evt[80]),
    .evt_read_staged(evt[81]),
    .evt_read_inflight(evt[82]),
    .evt_read_demand(evt[83]),
    .evt_invalidate(evt[84]),
    .evt_age_cancel(evt[85]),
    .evt_throttle_cancel(evt[86]),
    .evt_return_drop(evt[87]),
    .scan_en(scan_en),
    .scan_in(scan_in[159:140]),
    .scan_out(scan_out[159:140])
);

// The top's own chains are stitched by the flow.
assign scan_out[193:160] = 34'd0;

endmodule
