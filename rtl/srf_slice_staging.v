// Staging buffer of the slice: four single-port macros, the fill buffer, the
// SRAM scheduler and the read pipeline to the output register.
// A read takes two SRAM cycles and starts only when no write beat is under way
// and the output register is empty, so the line always has room. Fills take
// the other cycles, and because the output register is only free again once
// its line has left, a waiting fill always gets the two cycles after a read.
module srf_slice_staging (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,

    // direct read of the head request
    input  wire         direct_request,
    input  wire         direct_hit,
    input  wire [5:0]   direct_entry,
    input  wire [15:0]  direct_tag,
    output wire         direct_start,

    // read from the pending-demand queue
    input  wire         pending_ready,
    input  wire [5:0]   pending_entry,
    input  wire [15:0]  pending_tag,
    output wire         pending_start,

    // read in its second SRAM cycle, which still pins its entry
    output reg          reading,
    output reg  [5:0]   reading_entry,

    // returns
    input  wire         ret_valid,
    input  wire [5:0]   ret_entry,
    input  wire         ret_miss,
    input  wire [511:0] ret_data,
    output reg          return_valid,
    output wire [5:0]   return_entry,
    output reg          return_miss,
    output wire         return_filling,
    input  wire         return_accept,
    output reg          crd_fill,

    // fill writes
    output wire         fill_done,
    output wire [5:0]   fill_entry,

    // gather bus
    output reg          gat_valid,
    output reg  [15:0]  gat_tag,
    output reg  [511:0] gat_data,
    input  wire         gat_ready
);

    // fill buffer lines
    reg          line_0_used;
    reg  [1:0]   line_ready;
    reg  [5:0]   line_entry_0;
    reg  [5:0]   line_entry_1;
    reg  [511:0] line_data_0;
    reg  [511:0] line_data_1;
    reg          return_line;

    // the fill credits leave line 1 free whenever line 0 is taken
    wire capture_line = line_0_used;
    wire line_0_clk;
    wire line_1_clk;

    srf_clock_gate u_line_0_gate (
        .clk         (clk),
        .enable      (ret_valid & ~capture_line),
        .test_enable (test_enable),
        .gated_clk   (line_0_clk)
    );

    srf_clock_gate u_line_1_gate (
        .clk         (clk),
        .enable      (ret_valid & capture_line),
        .test_enable (test_enable),
        .gated_clk   (line_1_clk)
    );

    always @(posedge line_0_clk) begin
        line_entry_0 <= ret_entry;
        line_data_0 <= ret_data;
    end

    always @(posedge line_1_clk) begin
        line_entry_1 <= ret_entry;
        line_data_1 <= ret_data;
    end

    always @(posedge clk) begin
        if (reset) begin
            return_valid <= 1'b0;
        end else begin
            return_valid <= ret_valid;
        end
    end

    always @(posedge clk) begin
        if (ret_valid) begin
            return_miss <= ret_miss;
            return_line <= capture_line;
        end
    end

    assign return_entry = return_line ? line_entry_1 : line_entry_0;

    // scheduler
    reg          write_second;
    reg          write_line;
    reg  [5:0]   write_entry;
    reg          second_valid;

    wire         read_free = ~reading & ~second_valid & ~gat_valid & ~write_second;
    wire         fill_waiting = |line_ready;
    wire         fill_line = ~line_ready[0];
    wire [5:0]   fill_line_entry = fill_line ? line_entry_1 : line_entry_0;
    wire         fill_start;

    assign pending_start = pending_ready & read_free;
    assign direct_start = direct_request & direct_hit & read_free & ~pending_ready;
    assign fill_start = fill_waiting & ~write_second & ~reading & ~pending_start & ~direct_start;
    assign fill_done = write_second;
    assign fill_entry = write_entry;

    // the entry of a return already holds a line that waits or is being written
    assign return_filling = (line_ready[0] & (line_entry_0 == return_entry))
                          | (line_ready[1] & (line_entry_1 == return_entry))
                          | (write_second & (write_entry == return_entry));

    always @(posedge clk) begin
        if (reset) begin
            write_second <= 1'b0;
        end else begin
            write_second <= fill_start;
        end
    end

    always @(posedge clk) begin
        if (fill_start) begin
            write_line <= fill_line;
            write_entry <= fill_line_entry;
        end
    end

    // line bookkeeping and fill credits
    wire return_free = return_valid & ~return_accept;
    reg  credit_owed;

    always @(posedge clk) begin
        if (reset) begin
            line_0_used <= 1'b0;
            line_ready <= 2'b00;
        end else begin
            if (ret_valid & ~capture_line) begin
                line_0_used <= 1'b1;
            end else if ((return_free & ~return_line) | (write_second & ~write_line)) begin
                line_0_used <= 1'b0;
            end

            if (return_valid & return_accept & ~return_line) begin
                line_ready[0] <= 1'b1;
            end else if (fill_start & ~fill_line) begin
                line_ready[0] <= 1'b0;
            end

            if (return_valid & return_accept & return_line) begin
                line_ready[1] <= 1'b1;
            end else if (fill_start & fill_line) begin
                line_ready[1] <= 1'b0;
            end
        end
    end

    // a discard and a completed fill in one cycle free two lines, so one credit waits a cycle
    always @(posedge clk) begin
        if (reset) begin
            crd_fill <= 1'b0;
            credit_owed <= 1'b0;
        end else begin
            crd_fill <= return_free | write_second | credit_owed;
            credit_owed <= (return_free & write_second) | (credit_owed & (return_free | write_second));
        end
    end

    // macros, beat b of entry e at word 2e+b, macro m with bits 64m+63:64m of each beat
    wire [255:0] write_beat = write_second ? (write_line ? line_data_1[511:256] : line_data_0[511:256])
                                           : (fill_line ? line_data_1[255:0] : line_data_0[255:0]);
    wire [255:0] read_beat;
    reg  [6:0]   address;

    always @(*) begin
        if (direct_start) begin
            address = {direct_entry, 1'b0};
        end else if (pending_start) begin
            address = {pending_entry, 1'b0};
        end else if (reading) begin
            address = {reading_entry, 1'b1};
        end else if (write_second) begin
            address = {write_entry, 1'b1};
        end else begin
            address = {fill_line_entry, 1'b0};
        end
    end

    wire sram_enable = direct_start | pending_start | reading | write_second | fill_start;
    wire sram_write = write_second | fill_start;

    // Macro clock gate
    // The macros charge their clock pin on every edge, enabled or not, so their clock stops in cycles
    // with no access. The enable covers every term of sram_enable from registers alone, without the
    // match result that ends the slice's longest path.
    wire macro_clk;

    srf_clock_gate u_macro_gate (
        .clk         (clk),
        .enable      (direct_request | pending_ready | reading | write_second | fill_waiting),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    genvar macro;

    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : bank
            srf_sram u_sram (
                .clk        (macro_clk),
                .enable     (sram_enable),
                .write      (sram_write),
                .address    (address),
                .write_data (write_beat[64*macro +: 64]),
                .read_data  (read_beat[64*macro +: 64])
            );
        end
    endgenerate

    // read pipeline
    reg  [15:0]  reading_tag;
    reg  [15:0]  second_tag;
    reg  [255:0] first_beat;

    wire read_start = direct_start | pending_start;
    wire reading_clk;
    wire second_clk;
    wire output_clk;

    srf_clock_gate u_reading_gate (
        .clk         (clk),
        .enable      (read_start),
        .test_enable (test_enable),
        .gated_clk   (reading_clk)
    );

    srf_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (reading),
        .test_enable (test_enable),
        .gated_clk   (second_clk)
    );

    srf_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (second_valid),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    always @(posedge reading_clk) begin
        if (direct_start) begin
            reading_entry <= direct_entry;
            reading_tag <= direct_tag;
        end else begin
            reading_entry <= pending_entry;
            reading_tag <= pending_tag;
        end
    end

    always @(posedge second_clk) begin
        second_tag <= reading_tag;
        first_beat <= read_beat;
    end

    always @(posedge output_clk) begin
        gat_tag <= second_tag;
        gat_data <= {read_beat, first_beat};
    end

    always @(posedge clk) begin
        if (reset) begin
            reading <= 1'b0;
            second_valid <= 1'b0;
            gat_valid <= 1'b0;
        end else begin
            reading <= read_start;
            second_valid <= reading;
            if (second_valid) begin
                gat_valid <= 1'b1;
            end else if (gat_ready) begin
                gat_valid <= 1'b0;
            end
        end
    end

endmodule
