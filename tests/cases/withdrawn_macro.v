// Netlist of a slice that still uses the withdrawn 64x256 staging-buffer shape
module srf_slice (
    input  wire         clk,
    input  wire [5:0]   address,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

    fakeram7_64x256 u_macro (
        .clk     (clk),
        .ce_in   (1'b1),
        .we_in   (1'b0),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
