// First requester of eight at or above a round-robin pointer, else the first
// requester overall.
module srf_top_first (
    input  wire [7:0] upper,
    input  wire [7:0] request,
    output reg  [7:0] grant,
    output reg  [2:0] index
);

reg [7:0] chosen;
reg       taken;
integer   k;

always @* begin
    chosen = (|upper) ? upper : request;
    grant = 8'd0;
    index = 3'd0;
    taken = 1'b0;
    for (k = 0; k < 8; k = k + 1) begin
        if (!taken && chosen[k]) begin
            taken = 1'b1;
            grant[k] = 1'b1;
            index = k[2:0];
        end
    end
end

endmodule
