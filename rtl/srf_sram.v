// One staging-buffer macro, 128 words of 64 bits, single port
module srf_sram (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [6:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    fakeram7_128x64 u_macro (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (enable)
    );

endmodule
