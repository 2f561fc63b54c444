// Simulation model of the ASAP7 integrated clock-gating cell
module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg open_latch;

    // enable latch, transparent while CLK is low
    /* verilator lint_off LATCH */
    always @(*) begin
        if (!CLK) begin
            open_latch = ENA | SE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & open_latch;

endmodule
