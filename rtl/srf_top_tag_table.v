// Demand tag table, 128 host tags.
// An entry is taken by the lowest free index when a demand read issues and is
// released when its line leaves on DRS. It takes one return, and a further
// return for the index is dropped like one for a free index. The tag is written one cycle after
// the issue, and the release takes effect one cycle after the handshake,
// because drs_ready comes late. The lowest free index is kept in a register so
// that the arbiter's request does not wait for the search. Both candidates for
// its next value are searched in parallel from the registers, with and without
// the present index taken, and the late allocation only chooses. 128 stands
// for none.
module srf_top_tag_table (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        core_stage,
    input  wire        core_live,

    input  wire        alloc,
    input  wire [6:0]  alloc_index,
    input  wire [15:0] alloc_tag,
    output wire        free_found,
    output wire [6:0]  free_index,

    input  wire        release_line,
    input  wire [6:0]  release_index,

    input  wire [6:0]  lookup_index,
    output wire [15:0] lookup_tag,
    input  wire [6:0]  check_index,
    output wire        check_in_use,
    input  wire        return_taken
);

reg run;

always @(posedge clk)
    run <= core_stage & core_live;

// registered allocation and release
reg        write_valid;
reg [6:0]  write_index;
reg [15:0] write_tag;
reg        free_valid;
reg [6:0]  free_entry;

always @(posedge clk) begin
    write_index <= alloc_index;
    write_tag <= alloc_tag;
    free_entry <= release_index;
    if (!run) begin
        write_valid <= 1'b0;
        free_valid <= 1'b0;
    end else begin
        write_valid <= alloc;
        free_valid <= release_line;
    end
end

reg [7:0]   first_free;
reg [127:0] in_use;
reg [127:0] first_onehot;
reg [127:0] write_onehot;
reg [127:0] release_onehot;
reg [127:0] returned;
integer     k;

always @* begin
    for (k = 0; k < 128; k = k + 1) begin
        first_onehot[k] = first_free == {1'b0, k[6:0]};
        write_onehot[k] = write_valid && (write_index == k[6:0]);
        release_onehot[k] = free_valid && (free_entry == k[6:0]);
    end
end

always @(posedge clk) begin
    if (!run)
        in_use <= 128'd0;
    else
        in_use <= (in_use & ~release_onehot) | (first_onehot & {128{alloc}});
end

// returns taken, cleared when the index is given out again
always @(posedge clk) begin
    for (k = 0; k < 128; k = k + 1) begin
        if (alloc && first_onehot[k])
            returned[k] <= 1'b0;
        else if (return_taken && check_index == k[6:0])
            returned[k] <= 1'b1;
    end
end

// lowest free index, a binary tree of seven levels
function [7:0] lowest_free;
    input [127:0] taken;
    reg   [127:0] any;
    reg   [895:0] index;
    integer       level;
    integer       n;
    begin
        any = ~taken;
        index = 896'd0;
        for (level = 1; level <= 7; level = level + 1) begin
            for (n = 0; n < (128 >> level); n = n + 1) begin
                if (any[2*n])
                    index[7*n +: 7] = index[14*n +: 7];
                else
                    index[7*n +: 7] = index[14*n + 7 +: 7] | (7'd1 << (level - 1));
                any[n] = any[2*n] | any[2*n + 1];
            end
        end
        lowest_free = any[0] ? {1'b0, index[6:0]} : 8'd128;
    end
endfunction

wire [7:0] free_stay = lowest_free(in_use);
wire [7:0] free_move = lowest_free(in_use | first_onehot);

always @(posedge clk) begin
    if (!run)
        first_free <= 8'd0;
    else
        first_free <= alloc ? free_move : free_stay;
end

assign free_found = ~first_free[7];
assign free_index = first_free[6:0];

// tag storage
wire [2047:0] tag_flat;

genvar e;

generate
    for (e = 0; e < 128; e = e + 1) begin : g_entry
        wire       entry_clk;
        reg [15:0] tag;

        srf_clock_gate u_gate (
            .clk(clk),
            .enable(write_onehot[e]),
            .test_enable(scan_en),
            .gated_clk(entry_clk)
        );

        always @(posedge entry_clk)
            tag <= write_tag;

        assign tag_flat[16*e +: 16] = tag;
    end
endgenerate

assign lookup_tag = tag_flat[16*lookup_index +: 16];
assign check_in_use = in_use[check_index] & ~returned[check_index];

endmodule
