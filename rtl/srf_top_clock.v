// Control-clock divider.
// A toggle register opens the clock gate on every other core edge, so ctl_clk
// rises with every second rising edge of clk. While both resets are low the
// toggle is held clear and the gate stays open, so the control registers see
// the full core rate and take their reset. ctl_phase copies the gate enable
// and is high in the core cycle that ends with a ctl_clk edge.
module srf_top_clock (
    input  wire clk,
    input  wire scan_en,
    input  wire core_live,
    input  wire ctl_live,
    output wire ctl_clk,
    output wire ctl_phase,
    output wire ctl_edge
);

reg toggle;
reg phase;

wire joint_reset = ~core_live & ~ctl_live;

always @(posedge clk) begin
    toggle <= ~joint_reset & ~toggle;
    phase <= joint_reset | toggle;
end

srf_clock_gate u_gate (
    .clk(clk),
    .enable(~toggle),
    .test_enable(scan_en),
    .gated_clk(ctl_clk)
);

assign ctl_phase = phase;
assign ctl_edge = ~toggle;

endmodule
