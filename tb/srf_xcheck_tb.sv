// Four-state reset check: no control output is unknown once both resets end
`timescale 1ns/1ps

module srf_xcheck_tb;

  reg clk = 0;
  always #0.625 clk = ~clk;

  reg core_rst_n = 0;
  reg ctl_rst_n = 0;

  wire         ctl_phase;
  wire         m2s_ready;
  wire         bret_ready;
  wire         breq_valid;
  wire [63:0]  breq_req;
  wire         drs_valid;
  wire [15:0]  drs_tag;
  wire [511:0] drs_data;
  wire         axil_awready;
  wire         axil_wready;
  wire         axil_bvalid;
  wire [1:0]   axil_bresp;
  wire         axil_arready;
  wire         axil_rvalid;
  wire [31:0]  axil_rdata;
  wire [1:0]   axil_rresp;
  wire [193:0] scan_out;

  srf_top dut (
    .clk(clk), .core_rst_n(core_rst_n), .ctl_rst_n(ctl_rst_n), .ctl_phase(ctl_phase),
    .m2s_valid(1'b0), .m2s_req(80'd0), .m2s_ready(m2s_ready),
    .bret_valid(1'b0), .bret_id(10'd0), .bret_miss(1'b0), .bret_data(512'd0), .bret_ready(bret_ready),
    .breq_valid(breq_valid), .breq_req(breq_req), .breq_credit(1'b0),
    .drs_valid(drs_valid), .drs_tag(drs_tag), .drs_data(drs_data), .drs_ready(1'b1),
    .axil_awvalid(1'b0), .axil_awready(axil_awready), .axil_awaddr(12'd0),
    .axil_wvalid(1'b0), .axil_wready(axil_wready), .axil_wdata(32'd0), .axil_wstrb(4'd0),
    .axil_bvalid(axil_bvalid), .axil_bready(1'b1), .axil_bresp(axil_bresp),
    .axil_arvalid(1'b0), .axil_arready(axil_arready), .axil_araddr(12'd0),
    .axil_rvalid(axil_rvalid), .axil_rready(1'b1), .axil_rdata(axil_rdata), .axil_rresp(axil_rresp),
    .scan_en(1'b0), .scan_in(194'd0), .scan_out(scan_out)
  );

  wire [9:0] control = {ctl_phase, m2s_ready, bret_ready, breq_valid, drs_valid,
                        axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid};

  integer cycle;
  integer unknown = 0;

  // watchdog
  initial begin
    #2000;
    $display("XCHECK FAIL no control edge after the resets");
    $fatal(1);
  end

  // joint reset, then core release and control release on a control edge
  initial begin
    repeat (8) @(posedge clk);
    core_rst_n <= 1;
    repeat (4) @(posedge clk);
    wait (ctl_phase === 1'b1);
    repeat (8) @(posedge clk);
    @(posedge clk iff ctl_phase === 1'b1);
    ctl_rst_n <= 1;
    for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
      @(posedge clk);
      if (cycle >= 8 && ^control === 1'bx) begin
        unknown = unknown + 1;
        $display("XCHECK unknown control output at cycle %0d: %b", cycle, control);
      end
    end
    if (unknown != 0) begin
      $display("XCHECK FAIL %0d cycles with an unknown control output", unknown);
      $fatal(1);
    end
    $display("XCHECK PASS control outputs %b", control);
    $finish;
  end

endmodule
