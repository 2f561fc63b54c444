// Match table of the slice.
// Each entry keeps its key in its own gated register, loaded when a hint
// allocates the entry, and the head request's key is compared with all of
// them in one cycle. Reads and invalidates match only live entries, whose keys
// are distinct, so the match vector is one-hot and its index is a plain OR
// tree. Hints also see cancelled entries.
module srf_slice_match #(
    parameter ENTRIES = 64
) (
    input  wire               clk,
    input  wire               test_enable,

    input  wire [42:0]        key,
    input  wire [ENTRIES-1:0] allocate,
    input  wire [ENTRIES-1:0] live,
    input  wire [ENTRIES-1:0] visible,

    output wire [ENTRIES-1:0] match,
    output wire [5:0]         match_index,
    output wire               hint_hit,

    input  wire [ENTRIES-1:0] pick,
    output reg  [42:0]        pick_key
);

    wire [43*ENTRIES-1:0] stored;
    wire [ENTRIES-1:0]    equal;

    genvar entry;

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : row
            wire        key_clk;
            reg  [42:0] entry_key;

            srf_clock_gate u_key_gate (
                .clk         (clk),
                .enable      (allocate[entry]),
                .test_enable (test_enable),
                .gated_clk   (key_clk)
            );

            always @(posedge key_clk) begin
                entry_key <= key;
            end

            assign stored[43*entry +: 43] = entry_key;
            assign equal[entry] = entry_key == key;
        end
    endgenerate

    assign match = equal & live;
    assign hint_hit = |(equal & visible);

    srf_slice_encode #(.WIDTH(ENTRIES), .BITS(6)) u_encode (
        .onehot (match),
        .index  (match_index)
    );

    // key of the picked entry
    integer index;

    always @(*) begin
        pick_key = 43'd0;
        for (index = 0; index < ENTRIES; index = index + 1) begin
            pick_key = pick_key | ({43{pick[index]}} & stored[43*index +: 43]);
        end
    end

endmodule
