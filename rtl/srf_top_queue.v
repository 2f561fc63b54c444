// Backend request queue of one slice, four slots.
// The arbiter sees one slot of the queue as its head: the oldest urgent slot
// (a demand read, or a lookup or prefetch that is urgent or promoted), or the
// oldest slot when none is urgent. The slots keep their age order in a small
// matrix, so a request can leave from any slot. The slice holds one credit per
// slot, so a push always finds a free slot. A promotion marks the queued
// lookup or prefetch of its entry urgent, including one that arrives in the
// same cycle, and is ignored when there is none. The head's slot and flags
// are kept in registers of their own, because the arbiter's decision starts
// from them.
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

reg [3:0] slot_valid;
reg [3:0] slot_urgent;
reg [3:0] slot_demand;
reg [1:0] head_slot;

// age order of the slot pairs 01, 02, 03, 12, 13 and 23, set where the lower
// slot was written first
reg [5:0] order;

// lowest free slot
wire [3:0] write_slot = {4{push}} & (~slot_valid & (slot_valid + 4'd1));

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
        assign slot_match[k] = promote & slot_valid[k] & ~slot_demand[k] & (slot_data[48:43] == promote_entry);
    end
endgenerate

// next state of the slot flags and the age order
reg [3:0] valid_next;
reg [3:0] urgent_next;
reg [3:0] demand_next;
integer   u;

always @* begin
    for (u = 0; u < 4; u = u + 1) begin
        valid_next[u] = slot_valid[u] | write_slot[u];
        urgent_next[u] = write_slot[u] ? (push_urgent | push_match) : (slot_urgent[u] | slot_match[u]);
        demand_next[u] = write_slot[u] ? (push_kind == KIND_DEMAND) : slot_demand[u];
    end
end

// a written slot is younger than every other
function pair_next;
    input lower_written;
    input upper_written;
    input lower_first;
    pair_next = ~lower_written & (upper_written | lower_first);
endfunction

wire [5:0] order_next = {
    pair_next(write_slot[2], write_slot[3], order[5]),
    pair_next(write_slot[1], write_slot[3], order[4]),
    pair_next(write_slot[1], write_slot[2], order[3]),
    pair_next(write_slot[0], write_slot[3], order[2]),
    pair_next(write_slot[0], write_slot[2], order[1]),
    pair_next(write_slot[0], write_slot[1], order[0])
};

// oldest slot of a set, urgent slots first
function [2:0] oldest;
    input [3:0] valid;
    input [3:0] urgent;
    input [5:0] pairs;
    reg   [3:0] candidate;
    reg   [3:0] first;
    begin
        candidate = (|(valid & urgent)) ? (valid & urgent) : valid;
        first[0] = candidate[0] & (~candidate[1] | pairs[0]) & (~candidate[2] | pairs[1]) & (~candidate[3] | pairs[2]);
        first[1] = candidate[1] & (~candidate[0] | ~pairs[0]) & (~candidate[2] | pairs[3]) & (~candidate[3] | pairs[4]);
        first[2] = candidate[2] & (~candidate[0] | ~pairs[1]) & (~candidate[1] | ~pairs[3]) & (~candidate[3] | pairs[5]);
        first[3] = candidate[3] & (~candidate[0] | ~pairs[2]) & (~candidate[1] | ~pairs[4]) & (~candidate[2] | ~pairs[5]);
        oldest = {~|valid, first[3] | first[2], first[3] | first[1]};
    end
endfunction

// The pop comes late from the arbiter, so both candidate heads are formed
// first and the pop only selects between them.
wire [3:0] valid_after_pop = valid_next & ~(4'd1 << head_slot);
wire [2:0] stay_head = oldest(valid_next, urgent_next, order_next);
wire [2:0] move_head = oldest(valid_after_pop, urgent_next, order_next);
wire [2:0] next_head = pop ? move_head : stay_head;

always @(posedge clk) begin
    if (!run) begin
        slot_valid <= 4'd0;
        head_valid <= 1'b0;
    end else begin
        slot_valid <= pop ? valid_after_pop : valid_next;
        head_valid <= ~next_head[2];
    end
end

always @(posedge clk) begin
    slot_urgent <= urgent_next;
    slot_demand <= demand_next;
    head_slot <= next_head[1:0];
    head_urgent <= urgent_next[next_head[1:0]];
    head_demand <= demand_next[next_head[1:0]];
    order <= order_next;
end

// head payload
reg [60:0] head_data;

always @* begin
    case (head_slot)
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
