// Core and control reset distribution.
// Each reset is registered once and then passed down a short chain. A low on
// the first stage clears every later stage at the next edge, so the block
// leaves reset slowly but enters it quickly. Units register the last core stage
// once more at their own place.
module srf_top_reset (
    input  wire clk,
    input  wire ctl_clk,
    input  wire core_rst_n,
    input  wire ctl_rst_n,
    output wire core_live,
    output wire core_slice,
    output wire core_stage,
    output wire ctl_live,
    output wire ctl_run
);

reg [4:0] core_sync;
reg [1:0] ctl_sync;

// core chain, first stage sampled at edge R
always @(posedge clk) begin
    core_sync[0] <= core_rst_n;
    core_sync[4:1] <= core_sync[3:0] & {4{core_sync[0]}};
end

// control chain
always @(posedge ctl_clk) begin
    ctl_sync[0] <= ctl_rst_n;
    ctl_sync[1] <= ctl_sync[0];
end

assign core_live = core_sync[0];
assign core_slice = core_sync[1];
assign core_stage = core_sync[4];
assign ctl_live = ctl_sync[0];
assign ctl_run = ctl_sync[1] & ctl_sync[0];

endmodule
