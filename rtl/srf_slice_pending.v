// Pending-demand queue of the slice.
// A read that matches an entry whose line is not yet written, or a staged
// entry while the staging buffer is busy, waits here with its entry and tag.
// A slot is ready once its entry is staged, and the lowest ready slot is
// offered to the staging buffer's scheduler.
module srf_slice_pending #(
    parameter ENTRIES = 64,
    parameter SLOTS = 4
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               test_enable,

    input  wire               push,
    input  wire [5:0]         push_entry,
    input  wire [15:0]        push_tag,
    input  wire               push_ready,
    output wire               full,

    input  wire               fill_done,
    input  wire [5:0]         fill_entry,

    output wire               ready_any,
    output reg  [5:0]         ready_entry,
    output reg  [15:0]        ready_tag,
    input  wire               start,

    output reg  [ENTRIES-1:0] waiting
);

    wire [SLOTS-1:0] used;
    wire [SLOTS-1:0] ready;
    wire [SLOTS-1:0] free_first;
    wire [SLOTS-1:0] ready_first;
    wire             free_any;
    wire [6*SLOTS-1:0]  entries;
    wire [16*SLOTS-1:0] tags;
    wire [ENTRIES*SLOTS-1:0] selects;

    srf_slice_first #(.WIDTH(SLOTS)) u_free_first (
        .request (~used),
        .grant   (free_first),
        .any     (free_any)
    );

    srf_slice_first #(.WIDTH(SLOTS)) u_ready_first (
        .request (ready),
        .grant   (ready_first),
        .any     (ready_any)
    );

    assign full = ~free_any;

    genvar slot;

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : queue
            reg        used_q;
            reg        ready_q;
            reg [5:0]  entry_q;
            reg [15:0] tag_q;

            wire load = push & free_first[slot];
            wire slot_clk;

            srf_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (test_enable),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                entry_q <= push_entry;
                tag_q <= push_tag;
            end

            always @(posedge clk) begin
                if (reset) begin
                    used_q <= 1'b0;
                end else if (load) begin
                    used_q <= 1'b1;
                end else if (start & ready_first[slot]) begin
                    used_q <= 1'b0;
                end
            end

            // a fill of the slot's entry makes it ready, also in the cycle it is pushed
            always @(posedge clk) begin
                if (load) begin
                    ready_q <= push_ready;
                end else if (fill_done & (entry_q == fill_entry)) begin
                    ready_q <= 1'b1;
                end else if (start & ready_first[slot]) begin
                    ready_q <= 1'b0;
                end
            end

            assign used[slot] = used_q;
            assign ready[slot] = used_q & ready_q;
            assign entries[6*slot +: 6] = entry_q;
            assign tags[16*slot +: 16] = tag_q;
            assign selects[ENTRIES*slot +: ENTRIES] = used_q ? {{(ENTRIES-1){1'b0}}, 1'b1} << entry_q : {ENTRIES{1'b0}};
        end
    endgenerate

    // ready slot for the scheduler, and the entries that reads wait on
    integer index;

    always @(*) begin
        ready_entry = 6'd0;
        ready_tag = 16'd0;
        waiting = {ENTRIES{1'b0}};
        for (index = 0; index < SLOTS; index = index + 1) begin
            ready_entry = ready_entry | ({6{ready_first[index]}} & entries[6*index +: 6]);
            ready_tag = ready_tag | ({16{ready_first[index]}} & tags[16*index +: 16]);
            waiting = waiting | selects[ENTRIES*index +: ENTRIES];
        end
    end

endmodule
