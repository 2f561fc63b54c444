// Backend request queue of one slice, four slots in arrival order.
// The slice holds one credit per slot, so a push always finds a free slot. A
// promotion marks the queued lookup or prefetch of its entry urgent, including
// one that arrives in the same cycle, and is ignored when there is none. The
// head's valid, demand and urgent flags are kept in registers of their own,
// because the arbiter's decision starts from them.
module srf_top_queue (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         run,

    input  wire         push,
    input  wire [1:0]   push_kind,
    input  wire         push_urgent,
    input  wire [15:0]  push_id,
    input  wire [42:0]  push_key,
    input  wire         promote,
    input  wire [5:0]   promote_entry,
    input  wire         pop,

    output reg          head_valid,
    output reg          head_demand,
    output reg          head_urgent,
    output wire [1:0]   head_kind,
    output wire [15:0]  head_id,
    output wire [42:0]  head_key
);

localparam KIND_DEMAND = 2'd2;

reg [1:0] write_pointer;
reg [1:0] read_pointer;
reg [3:0] slot_valid;
reg [3:0] slot_urgent;

wire [3:0] write_slot = {4{push}} & (4'd1 << write_pointer);
wire       push_match = promote & (push_kind != KIND_DEMAND) & (push_id[5:0] == promote_entry);

wire [243:0] slot_flat;
wire [3:0]   slot_match;

// slot storage
genvar k;

generate
    for (k = 0; k < 4; k = k + 1) begin : g_slot
        wire        slot_clk;
        reg  [60:0] slot_data;

        srf_clock_gate u_gate (
            .clk(clk),
            .enable(write_slot[k]),
            .test_enable(scan_en),
            .gated_clk(slot_clk)
        );

        always @(posedge slot_clk)
            slot_data <= {push_kind, push_id, push_key};

        assign slot_flat[61*k +: 61] = slot_data;
        assign slot_match[k] = promote & slot_valid[k] & (slot_data[60:59] != KIND_DEMAND) & (slot_data[48:43] == promote_entry);
    end
endgenerate

// next state of the slot flags
reg [3:0] valid_next;
reg [3:0] urgent_next;
reg [3:0] demand_next;
integer   u;

always @* begin
    for (u = 0; u < 4; u = u + 1) begin
        valid_next[u] = (slot_valid[u] & ~(pop && read_pointer == u[1:0])) | write_slot[u];
        urgent_next[u] = write_slot[u] ? (push_urgent | push_match) : (slot_urgent[u] | slot_match[u]);
        demand_next[u] = write_slot[u] ? (push_kind == KIND_DEMAND) : (slot_flat[61*u + 59 +: 2] == KIND_DEMAND);
    end
end

// The pop comes late from the arbiter, so both candidate heads are formed
// first and the pop only selects between them.
wire [1:0] stay_pointer = read_pointer;
wire [1:0] move_pointer = read_pointer + 2'd1;

always @(posedge clk) begin
    if (!run) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        slot_valid <= 4'd0;
        head_valid <= 1'b0;
    end else begin
        if (push)
            write_pointer <= write_pointer + 2'd1;
        if (pop)
            read_pointer <= move_pointer;
        slot_valid <= valid_next;
        head_valid <= pop ? valid_next[move_pointer] : valid_next[stay_pointer];
    end
end

always @(posedge clk) begin
    slot_urgent <= urgent_next;
    head_urgent <= pop ? urgent_next[move_pointer] : urgent_next[stay_pointer];
    head_demand <= pop ? demand_next[move_pointer] : demand_next[stay_pointer];
end

// head payload
reg [60:0] head_data;

always @* begin
    case (read_pointer)
        2'd1: head_data = slot_flat[121:61];
        2'd2: head_data = slot_flat[182:122];
        2'd3: head_data = slot_flat[243:183];
        default: head_data = slot_flat[60:0];
    endcase
end

assign head_kind = head_data[60:59];
assign head_id = head_data[58:43];
assign head_key = head_data[42:0];

endmodule
