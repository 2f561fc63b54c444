// Line map check: every entry of every slice filled, then read straight from the macro models
`timescale 1ns/1ps

module srf_line_map_tb;
  import srf_tb_pkg::*;
  import srf_backend_pkg::*;

  localparam int SLICES  = 8;
  localparam int ENTRIES = 64;
  localparam int MACROS  = 4;
  localparam int WORDS   = 128;
  localparam int LINES   = SLICES * ENTRIES;
  localparam int RESET_CYCLES = 12;
  localparam int CYCLE_LIMIT  = 20000;

  reg clk = 0;
  always #0.625 clk = ~clk;

  // design under test

  reg          core_rst_n   = 0;
  reg          ctl_rst_n    = 0;
  wire         ctl_phase;
  reg          m2s_valid    = 0;
  reg  [79:0]  m2s_req      = '0;
  wire         m2s_ready;
  reg          bret_valid   = 0;
  reg  [9:0]   bret_id      = '0;
  reg          bret_miss    = 0;
  reg  [511:0] bret_data    = '0;
  wire         bret_ready;
  wire         breq_valid;
  wire [63:0]  breq_req;
  reg          breq_credit  = 0;
  wire         drs_valid;
  wire [15:0]  drs_tag;
  wire [511:0] drs_data;
  reg          drs_ready    = 0;
  reg          axil_awvalid = 0;
  wire         axil_awready;
  reg  [11:0]  axil_awaddr  = '0;
  reg          axil_wvalid  = 0;
  wire         axil_wready;
  reg  [31:0]  axil_wdata   = '0;
  wire         axil_bvalid;
  reg          axil_bready  = 0;
  wire [1:0]   axil_bresp;
  wire         axil_arready;
  wire         axil_rvalid;
  wire [31:0]  axil_rdata;
  wire [1:0]   axil_rresp;
  wire [193:0] scan_out;

  srf_top dut (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .ctl_phase    (ctl_phase),
    .m2s_valid    (m2s_valid),
    .m2s_req      (m2s_req),
    .m2s_ready    (m2s_ready),
    .bret_valid   (bret_valid),
    .bret_id      (bret_id),
    .bret_miss    (bret_miss),
    .bret_data    (bret_data),
    .bret_ready   (bret_ready),
    .breq_valid   (breq_valid),
    .breq_req     (breq_req),
    .breq_credit  (breq_credit),
    .drs_valid    (drs_valid),
    .drs_tag      (drs_tag),
    .drs_data     (drs_data),
    .drs_ready    (drs_ready),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (4'hF),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_araddr  (12'd0),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b1),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (1'b0),
    .scan_in      (194'd0),
    .scan_out     (scan_out)
  );

  // line map: macro, word and macro bit of line bit b in entry e

  function automatic int macro_of(int b);
    return (b % 256) / 64;
  endfunction

  function automatic int word_of(int entry, int b);
    return 2 * entry + b / 256;
  endfunction

  function automatic int macro_bit_of(int b);
    return b % 64;
  endfunction

  // Byte k of a line holds k in bits 7:2, so that every byte of a line differs, and two bits of a
  // 16-bit mark of the address, so that every 64-bit part differs between the lines of the run.
  function automatic bit [511:0] line_pattern(line_t addr);
    bit [15:0] mark = addr[15:0] * 16'h9E37;
    bit [511:0] data;
    for (int k = 0; k < 64; k++) data[8*k +: 8] = {6'(k), mark[2*(k%8) +: 2]};
    return data;
  endfunction

  // macro contents, by the RTL instance paths

  `define SLICE_MACROS(S, SLICE) \
    S: case (macro) \
      0: return dut.SLICE.u_staging.bank[0].u_sram.u_macro.memory[word]; \
      1: return dut.SLICE.u_staging.bank[1].u_sram.u_macro.memory[word]; \
      2: return dut.SLICE.u_staging.bank[2].u_sram.u_macro.memory[word]; \
      3: return dut.SLICE.u_staging.bank[3].u_sram.u_macro.memory[word]; \
    endcase

  function automatic logic [63:0] macro_word(int slice, int macro, int word);
    case (slice)
      `SLICE_MACROS(0, u_slice_0)
      `SLICE_MACROS(1, u_slice_1)
      `SLICE_MACROS(2, u_slice_2)
      `SLICE_MACROS(3, u_slice_3)
      `SLICE_MACROS(4, u_slice_4)
      `SLICE_MACROS(5, u_slice_5)
      `SLICE_MACROS(6, u_slice_6)
      `SLICE_MACROS(7, u_slice_7)
    endcase
    return 'x;
  endfunction

  `undef SLICE_MACROS

  logic [63:0] image [SLICES][MACROS][WORDS];

  function automatic void take_image();
    for (int s = 0; s < SLICES; s++)
      for (int m = 0; m < MACROS; m++)
        for (int w = 0; w < WORDS; w++) image[s][m][w] = macro_word(s, m, w);
  endfunction

  function automatic logic stored_bit(int slice, int entry, int b);
    return image[slice][macro_of(b)][word_of(entry, b)][macro_bit_of(b)];
  endfunction

  // bench state

  srf_memory  mem;
  srf_backend be;
  bit [79:0]  m2s_q[$];
  bit         m2s_busy;
  srf_be_request bret_cur;
  longint     edge_r = -1;

  bit [11:0]  axi_addr_q[$];
  bit [31:0]  axi_data_q[$];
  bit         axi_busy;
  int         writes_done;

  line_t      lines[LINES];
  int         id_entry[line_t];
  bit [511:0] expected_drs[bit [15:0]];
  int         fills;
  int         drs_lines;
  int         demand_requests;

  initial begin
    mem = new;
    be = new(mem);
    errors = 0;
    cycle = 0;
    rng_seed(1);
  end

  // edge process: sample at the edge, drive just after it

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (core_rst_n && edge_r < 0) edge_r = cycle;
    if (edge_r >= 0) begin
      take_breq();
      take_bret();
      take_m2s();
      take_drs();
      if (breq_credit) be.credit_sampled(cycle);
    end
    drive();
    if (ctl_phase === 1'b1 && edge_r >= 0) drive_control();
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("the run has not ended after %0d cycles (%0d fills, %0d DRS lines)",
                     CYCLE_LIMIT, fills, drs_lines));
      finish_run();
    end
  end

  function automatic void take_breq();
    bit [1:0] op;
    bit [9:0] id;
    line_t addr;
    srf_be_request r;
    if (breq_valid !== 1'b1) return;
    if ($isunknown(breq_req)) begin
      fail("breq_req unknown with breq_valid high");
      return;
    end
    op = breq_req[1:0];
    id = breq_req[11:2];
    addr = breq_req[57:12];
    if (op != BE_LOOKUP && op != BE_PREFETCH) begin
      fail($sformatf("backend request with op %0d for line 0x%012x, every line is staged", op, addr));
      demand_requests++;
      return;
    end
    if (id[9] || id[8:6] != addr[2:0])
      fail($sformatf("backend ID 0x%03x does not name the slice of line 0x%012x", id, addr));
    if (op == BE_LOOKUP) id_entry[addr] = int'(id[5:0]);
    else if (!id_entry.exists(addr) || id_entry[addr] != int'(id[5:0]))
      fail($sformatf("prefetch of line 0x%012x with ID 0x%03x, not its lookup's entry", addr, id));
    r = be.take(op, id, addr, cycle);
    if (!r.miss) r.data = line_pattern(addr);
  endfunction

  function automatic void take_bret();
    if (!(bret_valid && bret_ready === 1'b1)) return;
    be.returned(bret_cur);
    if (!bret_cur.miss) fills++;
    bret_cur = null;
  endfunction

  function automatic void take_m2s();
    if (m2s_valid && m2s_ready === 1'b1) m2s_busy = 0;
  endfunction

  function automatic void take_drs();
    if (!(drs_valid === 1'b1 && drs_ready)) return;
    drs_lines++;
    if (!expected_drs.exists(drs_tag)) begin
      fail($sformatf("DRS line with tag 0x%04x, which no read holds", drs_tag));
      return;
    end
    if (drs_data !== expected_drs[drs_tag])
      fail($sformatf("DRS line of tag 0x%04x differs from the line filled", drs_tag));
    expected_drs.delete(drs_tag);
  endfunction

  function automatic void drive();
    if (cycle == RESET_CYCLES) core_rst_n <= 1;
    if (edge_r >= 0 && cycle == edge_r + 5) be.start();
    breq_credit <= be.credit_pulse();

    if (!m2s_busy) begin
      if (edge_r >= 0 && m2s_q.size() > 0) begin
        m2s_busy = 1;
        m2s_valid <= 1;
        m2s_req <= m2s_q.pop_front();
      end
      else m2s_valid <= 0;
    end

    if (bret_cur == null) begin
      if (edge_r >= 0) bret_cur = be.next_return(cycle);
      bret_valid <= bret_cur != null;
      if (bret_cur != null) begin
        bret_id <= bret_cur.id;
        bret_miss <= bret_cur.miss;
        bret_data <= bret_cur.data;
      end
    end

    drs_ready <= edge_r >= 0;
  endfunction

  // control domain, at ctl_clk edges: release eight clk edges after the core, then register writes
  function automatic void drive_control();
    if (!ctl_rst_n) begin
      if (cycle >= edge_r + 9) ctl_rst_n <= 1;
      return;
    end
    if (!axi_busy) begin
      if (axi_addr_q.size() == 0) return;
      axi_busy = 1;
      axil_awvalid <= 1;
      axil_awaddr <= axi_addr_q[0];
      axil_wvalid <= 1;
      axil_wdata <= axi_data_q[0];
      axil_bready <= 1;
      return;
    end
    if (axil_awvalid && axil_awready === 1'b1) axil_awvalid <= 0;
    if (axil_wvalid && axil_wready === 1'b1) axil_wvalid <= 0;
    if (axil_bvalid === 1'b1) begin
      if (axil_bresp !== 2'(AXI_OKAY))
        fail($sformatf("write to 0x%03x: response %0d", axi_addr_q[0], axil_bresp));
      axil_bready <= 0;
      axi_busy = 0;
      void'(axi_addr_q.pop_front());
      void'(axi_data_q.pop_front());
      writes_done++;
    end
  endfunction

  function automatic void finish_run();
    $display("NOTE %0d cycles, %0d fills, %0d DRS lines, %0d errors", cycle, fills, drs_lines, errors);
    if (errors == 0) begin
      $display("LINE MAP PASS");
      $finish;
    end
    else begin
      $display("LINE MAP FAIL");
      $fatal(1);
    end
  endfunction

  task automatic step(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_for(ref int count, input int target);
    while (count < target && cycle <= CYCLE_LIMIT) step(1);
  endtask

  // checks

  // where the 64-bit part c of a line is stored in the slice, anywhere in its macros
  function automatic string locate(int slice, bit [511:0] data, int c);
    string where = "";
    for (int m = 0; m < MACROS; m++)
      for (int w = 0; w < WORDS; w++)
        if (image[slice][m][w] === data[64*c +: 64])
          where = {where, $sformatf(" macro %0d word %0d", m, w)};
    return where == "" ? " no word" : where;
  endfunction

  // the entry whose words hold the line's first beat where the map puts it
  function automatic int find_entry(int slice, bit [511:0] data, output int copies);
    int found = -1;
    bit same;
    copies = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      same = 1;
      for (int b = 0; b < 256 && same; b++) same = stored_bit(slice, e, b) === data[b];
      if (same) begin
        copies++;
        if (found < 0) found = e;
      end
    end
    return found;
  endfunction

  function automatic void check_line(int index, ref int owner[SLICES][ENTRIES]);
    line_t addr = lines[index];
    int slice = slice_of(addr);
    bit [511:0] data = line_pattern(addr);
    int copies;
    int entry = find_entry(slice, data, copies);
    logic [7:0] byte_seen;
    int b;

    if (copies != 1) begin
      fail($sformatf("line 0x%012x: beat 0 found in %0d entries of slice %0d, 1 expected",
                     addr, copies, slice));
      if (errors <= max_errors)
        for (int c = 0; c < 8; c++)
          $display("  line bits %0d:%0d belong in macro %0d word 2e+%0d, found in%s",
                   64 * c + 63, 64 * c, macro_of(64 * c), c / 4, locate(slice, data, c));
      return;
    end

    if (owner[slice][entry] >= 0)
      fail($sformatf("line 0x%012x found in entry %0d of slice %0d, which holds line 0x%012x already",
                     addr, entry, slice, lines[owner[slice][entry]]));
    owner[slice][entry] = index;
    if (!id_entry.exists(addr) || id_entry[addr] != entry)
      fail($sformatf("line 0x%012x found in entry %0d of slice %0d, its backend ID named entry %0d",
                     addr, entry, slice, id_entry.exists(addr) ? id_entry[addr] : -1));

    for (int k = 0; k < 64; k++) begin
      for (int i = 0; i < 8; i++) byte_seen[i] = stored_bit(slice, entry, 8 * k + i);
      if (byte_seen !== data[8*k +: 8]) begin
        b = 8 * k;
        fail($sformatf("line 0x%012x, slice %0d entry %0d: byte %0d expected at macro %0d word %0d bits %0d:%0d, which hold 0x%02x (byte %0d)",
                       addr, slice, entry, k, macro_of(b), word_of(entry, b), macro_bit_of(b) + 7,
                       macro_bit_of(b), byte_seen, byte_seen[7:2]));
      end
    end
  endfunction

  task automatic check_map();
    int owner[SLICES][ENTRIES];
    int found;
    int entries = 0;
    foreach (owner[s, e]) owner[s][e] = -1;
    take_image();
    foreach (lines[i]) check_line(i, owner);
    for (int s = 0; s < SLICES; s++) begin
      found = 0;
      for (int e = 0; e < ENTRIES; e++) if (owner[s][e] >= 0) found++;
      if (found != ENTRIES) fail($sformatf("slice %0d: %0d of its %0d entries hold a line of the run",
                                           s, found, ENTRIES));
      entries += found;
    end
    $display("NOTE map read: %0d of %0d entries hold a line of the run, %0d errors",
             entries, SLICES * ENTRIES, errors);
  endtask

  // run: aging and throttle off, one hint for every entry, the map, then a read of every line

  initial begin
    // Aging and the throttle are turned off, because either would free staged entries and let a
    // later hint write over their words before the map is read.
    step(1);
    axi_addr_q = '{REG_AGE_LIMIT, REG_CREDIT_FLOOR};
    axi_data_q = '{32'd0, 32'd0};
    wait_for(writes_done, 2);

    // the block leaves its start-up throttle once CREDIT_RESUME credits are free
    while (be.to_grant > 0 && cycle <= CYCLE_LIMIT) step(1);
    step(8);

    // a quarter of the lookups miss, so those lines are written by their prefetch
    for (int k = 0; k < ENTRIES; k++)
      for (int s = 0; s < SLICES; s++) begin
        lines[SLICES * k + s] = make_line(s, k % 4 == 3, k, 3);
        m2s_q.push_back(m2s_encode(OP_MEMSPECRD, 16'(rng64()), lines[SLICES * k + s]));
      end
    wait_for(fills, LINES);
    step(16);
    check_map();

    foreach (lines[i]) begin
      expected_drs[16'(i)] = line_pattern(lines[i]);
      m2s_q.push_back(m2s_encode(OP_MEMRD, 16'(i), lines[i]));
    end
    wait_for(drs_lines, LINES);
    step(16);
    if (expected_drs.size() != 0) fail($sformatf("%0d reads were not answered", expected_drs.size()));
    if (demand_requests != 0) fail($sformatf("%0d demand requests for staged lines", demand_requests));
    finish_run();
  end

endmodule
