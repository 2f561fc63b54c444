// Merge point of the gather bus, by weighted round robin over a fixed list of slots.
// Each slot names a source, and a source that stands for several upstream
// slices takes as many slots. The grant goes to the first slot from the
// pointer whose source is valid, and the pointer moves past that slot when
// the bus takes the line. The merge holds no line, so the ready from the bus
// goes straight back to the granted source.
module srf_top_wrr #(
    parameter SOURCES = 2,
    parameter SLOTS = 2,
    parameter [3*SLOTS-1:0] MAP = 6'o10,
    parameter WIDTH = 528
) (
    input  wire                     clk,
    input  wire                     core_stage,
    input  wire                     core_live,

    input  wire [SOURCES-1:0]       source_valid,
    input  wire [SOURCES*WIDTH-1:0] source_payload,
    output wire [SOURCES-1:0]       source_ready,

    output wire                     out_valid,
    output reg  [WIDTH-1:0]         out_payload,
    input  wire                     out_ready
);

reg run;

always @(posedge clk)
    run <= core_stage & core_live;

// arbitration
reg [3:0]         pointer;
reg [3:0]         slot;
reg [3:0]         granted;
reg [2:0]         source;
reg [2:0]         granted_source;
reg [7:0]         request_all;
reg [SOURCES-1:0] grant;
reg               found;
integer           k;

wire [47:0] map_all = {{(48-3*SLOTS){1'b0}}, MAP};

always @* begin
    request_all = 8'd0;
    request_all[SOURCES-1:0] = source_valid;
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

// Every source holds at least one slot, so the bus is valid whenever a source
// is. We take the plain OR rather than the search result to keep the valid
// shallow, because merges in a row chain their valids into one grant.
assign out_valid = |source_valid;
assign source_ready = grant & {SOURCES{out_ready}};

// merge
always @* begin
    out_payload = {WIDTH{1'b0}};
    for (k = 0; k < SOURCES; k = k + 1)
        out_payload = out_payload | ({WIDTH{grant[k]}} & source_payload[WIDTH*k +: WIDTH]);
end

// pointer
always @(posedge clk) begin
    if (!run)
        pointer <= 4'd0;
    else if (found && out_ready)
        pointer <= (granted == SLOTS - 1) ? 4'd0 : granted + 4'd1;
end

endmodule
