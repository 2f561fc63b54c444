// Index of the set bit of a one-hot vector, an OR tree for each index bit
module srf_slice_encode #(
    parameter WIDTH = 64,
    parameter BITS = 6
) (
    input  wire [WIDTH-1:0] onehot,
    output reg  [BITS-1:0]  index
);

    integer position;

    always @(*) begin
        index = {BITS{1'b0}};
        for (position = 0; position < WIDTH; position = position + 1) begin
            index = index | ({BITS{onehot[position]}} & position[BITS-1:0]);
        end
    end

endmodule
