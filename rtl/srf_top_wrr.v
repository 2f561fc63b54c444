// Weighted round robin over a fixed list of slots.
// Each slot names a source, and a source that stands for several upstream
// slices takes as many slots. The grant goes to the first slot from the
// pointer whose source requests, and the pointer then moves past that slot.
module srf_top_wrr #(
    parameter SOURCES = 2,
    parameter SLOTS = 2,
    parameter [3*SLOTS-1:0] MAP = 6'o10
) (
    input  wire               clk,
    input  wire               run,
    input  wire [SOURCES-1:0] request,
    input  wire               advance,
    output reg  [SOURCES-1:0] grant,
    output reg                found
);

reg [3:0] pointer;
reg [3:0] slot;
reg [3:0] granted;
reg [2:0] source;
reg [2:0] granted_source;
reg [7:0] request_all;
integer   k;

wire [47:0] map_all = {{(48-3*SLOTS){1'b0}}, MAP};

always @* begin
    request_all = 8'd0;
    request_all[SOURCES-1:0] = request;
    found = 1'b0;
    granted = pointer;
    granted_source = 3'd0;
    for (k = 0; k < SLOTS; k = k + 1) begin
        slot = pointer + k[3:0];
        if (slot >= SLOTS)
            slot = slot - SLOTS;
        source = map_all[3*slot +: 3];
        if (!found && request_all[source]) begin
            found = 1'b1;
            granted = slot;
            granted_source = source;
        end
    end
    for (k = 0; k < SOURCES; k = k + 1)
        grant[k] = found && (granted_source == k[2:0]);
end

always @(posedge clk) begin
    if (!run)
        pointer <= 4'd0;
    else if (advance)
        pointer <= (granted == SLOTS - 1) ? 4'd0 : granted + 4'd1;
end

endmodule
