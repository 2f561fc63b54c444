// Register stage of the gather bus.
// The stage takes one line a cycle from its merge point into its main
// register. Its ready is the empty skid register, so a stall from downstream
// reaches this stage one cycle later and the line in flight waits in the skid.
module srf_top_gather #(
    parameter SOURCES = 4,
    parameter SLOTS = 4,
    parameter [3*SLOTS-1:0] MAP = 12'o3210,
    parameter WIDTH = 528
) (
    input  wire                     clk,
    input  wire                     scan_en,
    input  wire                     core_stage,
    input  wire                     core_live,

    input  wire [SOURCES-1:0]       source_valid,
    input  wire [SOURCES*WIDTH-1:0] source_payload,
    output wire [SOURCES-1:0]       source_ready,

    output reg                      out_valid,
    output reg  [WIDTH-1:0]         out_payload,
    input  wire                     out_take
);

reg run;

always @(posedge clk)
    run <= core_stage & core_live;

reg             skid_valid;
reg [WIDTH-1:0] skid_payload;

wire in_ready = run & ~skid_valid;

// merge
wire             merged_valid;
wire [WIDTH-1:0] merged;
wire             accept = in_ready & merged_valid;

srf_top_wrr #(
    .SOURCES(SOURCES),
    .SLOTS(SLOTS),
    .MAP(MAP),
    .WIDTH(WIDTH)
) u_merge (
    .clk(clk),
    .core_stage(core_stage),
    .core_live(core_live),
    .source_valid(source_valid),
    .source_payload(source_payload),
    .source_ready(source_ready),
    .out_valid(merged_valid),
    .out_payload(merged),
    .out_ready(in_ready)
);

// main and skid registers
wire main_free = ~out_valid | out_take;
wire main_load = main_free & (skid_valid | accept);
wire skid_load = accept & ~main_free;

wire main_clk;
wire skid_clk;

srf_clock_gate u_gate_main (
    .clk(clk),
    .enable(main_load),
    .test_enable(scan_en),
    .gated_clk(main_clk)
);

srf_clock_gate u_gate_skid (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
);

always @(posedge main_clk)
    out_payload <= skid_valid ? skid_payload : merged;

always @(posedge skid_clk)
    skid_payload <= merged;

always @(posedge clk) begin
    if (!run) begin
        out_valid <= 1'b0;
        skid_valid <= 1'b0;
    end else begin
        out_valid <= main_load | (out_valid & ~out_take);
        skid_valid <= skid_load | (skid_valid & ~main_free);
    end
end

endmodule
