// Speculative-read front end of one CXL port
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

endmodule
