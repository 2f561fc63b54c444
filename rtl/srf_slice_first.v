// Lowest set request, as a one-hot grant, built as a tree of halves
module srf_slice_first #(
    parameter WIDTH = 64
) (
    input  wire [WIDTH-1:0] request,
    output wire [WIDTH-1:0] grant,
    output wire             any
);

    generate
        if (WIDTH == 1) begin : leaf
            assign grant = request;
            assign any = request[0];
        end else begin : split
            localparam LOW = WIDTH / 2;
            localparam HIGH = WIDTH - LOW;

            wire [LOW-1:0]  low_grant;
            wire [HIGH-1:0] high_grant;
            wire            low_any;
            wire            high_any;

            srf_slice_first #(.WIDTH(LOW)) u_low (
                .request (request[LOW-1:0]),
                .grant   (low_grant),
                .any     (low_any)
            );

            srf_slice_first #(.WIDTH(HIGH)) u_high (
                .request (request[WIDTH-1:LOW]),
                .grant   (high_grant),
                .any     (high_any)
            );

            assign grant = {high_grant & {HIGH{~low_any}}, low_grant};
            assign any = low_any | high_any;
        end
    endgenerate

endmodule
