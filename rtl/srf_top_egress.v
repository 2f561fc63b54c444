// East stage of the egress: demand-return FIFO and the DRS register.
// Demand returns whose tag table entry is in use wait in a FIFO of three, the
// depth covered by the demand credits of the return path. The host tag is
// looked up as a return enters the FIFO, which keeps the table off the path
// into the DRS register. The DRS register takes the gather bus or the FIFO
// head, the bus for eight slots in nine since it carries eight slices, and
// holds its line until drs_ready. The FIFO pop goes back to the return path in
// the same cycle, so three credits cover the loop at one line a cycle.
module srf_top_egress (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         core_stage,
    input  wire         core_live,

    input  wire         bus_valid,
    input  wire [527:0] bus_payload,
    output wire         bus_ready,

    input  wire         demand_valid,
    input  wire [6:0]   demand_index,
    input  wire [511:0] demand_data,
    output wire         demand_pop,
    output reg          demand_drop,

    output wire [6:0]   check_index,
    input  wire         check_in_use,
    output wire         check_taken,
    output wire [6:0]   lookup_index,
    input  wire [15:0]  lookup_tag,
    output wire         release_line,
    output wire [6:0]   release_index,

    output wire         drs_valid,
    output wire [15:0]  drs_tag,
    output wire [511:0] drs_data,
    input  wire         drs_ready,

    output reg          evt_return_drop,
    output reg          evt_drs_line
);

reg run;

always @(posedge clk)
    run <= core_stage & core_live;

// demand FIFO
reg [1:0] write_pointer;
reg [1:0] read_pointer;
reg [2:0] entry_valid;

assign check_index = demand_index;
assign lookup_index = demand_index;

wire       fifo_write = demand_valid & check_in_use;

assign check_taken = fifo_write;
wire [2:0] write_entry = {3{fifo_write}} & (3'd1 << write_pointer);
wire [2:0] read_entry = {2'd0, demand_pop} << read_pointer;

wire [1604:0] entry_flat;

genvar e;

generate
    for (e = 0; e < 3; e = e + 1) begin : g_entry
        wire        entry_clk;
        reg [534:0] entry;

        srf_clock_gate u_gate (
            .clk(clk),
            .enable(write_entry[e]),
            .test_enable(scan_en),
            .gated_clk(entry_clk)
        );

        always @(posedge entry_clk)
            entry <= {demand_index, lookup_tag, demand_data};

        assign entry_flat[535*e +: 535] = entry;
    end
endgenerate

always @(posedge clk) begin
    if (!run) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        entry_valid <= 3'd0;
        demand_drop <= 1'b0;
        evt_return_drop <= 1'b0;
    end else begin
        if (fifo_write)
            write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
        if (demand_pop)
            read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
        entry_valid <= (entry_valid & ~read_entry) | write_entry;
        demand_drop <= demand_valid & ~check_in_use;
        evt_return_drop <= demand_valid & ~check_in_use;
    end
end

reg [534:0] head;
reg         head_valid;

always @* begin
    case (read_pointer)
        2'd1: head = entry_flat[1069:535];
        2'd2: head = entry_flat[1604:1070];
        default: head = entry_flat[534:0];
    endcase
    case (read_pointer)
        2'd1: head_valid = entry_valid[1];
        2'd2: head_valid = entry_valid[2];
        default: head_valid = entry_valid[0];
    endcase
end

// DRS register, payload is {demand, index, tag, data}
wire [1:0]    source_ready;
wire [1071:0] source_payload = {1'b1, head, 8'd0, bus_payload};
wire          out_valid;
wire [535:0]  out_payload;

srf_top_gather #(
    .SOURCES(2),
    .SLOTS(9),
    .MAP(27'o100000000),
    .WIDTH(536)
) u_stage (
    .clk(clk),
    .scan_en(scan_en),
    .core_stage(core_stage),
    .core_live(core_live),
    .source_valid({head_valid, bus_valid}),
    .source_payload(source_payload),
    .source_ready(source_ready),
    .out_valid(out_valid),
    .out_payload(out_payload),
    .out_take(drs_ready)
);

assign bus_ready = source_ready[0];
assign demand_pop = source_ready[1];

assign drs_valid = out_valid;
assign drs_tag = out_payload[527:512];
assign drs_data = out_payload[511:0];

wire drs_line = out_valid & drs_ready;

assign release_line = drs_line & out_payload[535];
assign release_index = out_payload[534:528];

always @(posedge clk) begin
    if (!run)
        evt_drs_line <= 1'b0;
    else
        evt_drs_line <= drs_line;
end

endmodule
