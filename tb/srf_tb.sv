// Self-checking top-level testbench of srf_top
`timescale 1ns/1ps

module srf_tb;
  import srf_tb_pkg::*;
  import srf_backend_pkg::*;
  import srf_model_pkg::*;

  // clock

  real period_ns;
  reg  clk;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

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
  reg  [3:0]   axil_wstrb   = '0;
  wire         axil_bvalid;
  reg          axil_bready  = 0;
  wire [1:0]   axil_bresp;
  reg          axil_arvalid = 0;
  wire         axil_arready;
  reg  [11:0]  axil_araddr  = '0;
  wire         axil_rvalid;
  reg          axil_rready  = 0;
  wire [31:0]  axil_rdata;
  wire [1:0]   axil_rresp;
  reg          scan_en      = 0;
  reg  [193:0] scan_in      = '0;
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
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // bench state

  srf_memory  mem;
  srf_backend be;
  srf_model   model;
  string      test_name;
  int unsigned seed;
  longint     now;
  longint     max_cycles;
  bit         finished;
  int         trace_slice;

  // traffic controls, changed by the tests between edges
  int  m2s_gap_pct;
  int  drs_ready_pct;
  bit  noise;
  bit  m2s_hold;

  srf_m2s_item   m2s_q[$];
  srf_m2s_item   m2s_cur;
  srf_be_request bret_cur;
  bit            tag_busy[int];
  int            next_tag;

  srf_axi_op     axi_q[$];
  srf_axi_op     axi_cur;

  // resets
  int     ctl_reset_left;
  int     core_reset_left;
  bit     core_prev;
  bit     ctl_prev;
  bit     phase_prev;
  bit     phase_checked;
  bit     joint_reset;
  longint edge_r;
  longint first_r;
  longint reset_low_edge;
  longint edge_c;
  int     ctl_low_edges;
  bit     core_up;

  // protocol watch
  bit         drs_pending;
  bit [15:0]  drs_prev_tag;
  bit [511:0] drs_prev_data;
  longint     last_drs;
  longint     last_accept;

  // statistics
  longint m2s_accepts;
  longint m2s_first_accept;
  longint drs_lines;
  longint bret_lines;
  longint spec_requests;
  longint demand_requests;
  longint fills[8];
  longint drs_by_slice[8];
  longint demand_by_slice[8];
  longint lookups[8];
  int     bret_stall_run;
  int     bret_stall_max;
  int     bret_wait_max;
  int     watch_slice;
  int     spec_while_full;
  int     demand_in_use;
  int     demand_in_use_max;

  // backend requests in the order sent
  srf_be_request requests_sent[$];

  // lines written into the staging buffer, oldest first
  bit     track_fills;
  line_t  filled_addr[$];
  longint filled_time[$];

  // traffic controls and statistics as at the start of a run
  function automatic void clear_statistics();
    m2s_gap_pct = 0;
    drs_ready_pct = 100;
    noise = 0;
    m2s_hold = 0;
    m2s_accepts = 0;
    m2s_first_accept = -1;
    drs_lines = 0;
    bret_lines = 0;
    spec_requests = 0;
    demand_requests = 0;
    foreach (fills[i]) fills[i] = 0;
    foreach (drs_by_slice[i]) drs_by_slice[i] = 0;
    foreach (demand_by_slice[i]) demand_by_slice[i] = 0;
    foreach (lookups[i]) lookups[i] = 0;
    bret_stall_run = 0;
    bret_stall_max = 0;
    bret_wait_max = 0;
    watch_slice = -1;
    spec_while_full = 0;
    demand_in_use = 0;
    demand_in_use_max = 0;
    track_fills = 0;
    filled_addr.delete();
    filled_time.delete();
    requests_sent.delete();
  endfunction

  initial begin
    mem   = new;
    be    = new(mem);
    model = new(mem);
    now = 0;
    finished = 0;
    next_tag = 1;
    core_reset_left = 12;
    ctl_reset_left = -1;
    core_prev = 0;
    ctl_prev = 0;
    phase_prev = 0;
    phase_checked = 0;
    joint_reset = 0;
    edge_r = -1;
    first_r = -1;
    reset_low_edge = 0;
    edge_c = -1;
    ctl_low_edges = 0;
    core_up = 0;
    drs_pending = 0;
    last_drs = 0;
    last_accept = 0;
    clear_statistics();
    max_cycles = 200000;
    errors = 0;
    cycle = 0;
  end

  // edge processing: sample at the edge, drive just after it

  bit thr_before;

  always @(posedge clk) begin
    now = now + 1;
    cycle = now;
    if (!finished) begin
      watch_resets();
      if (core_rst_n) begin
        watch_outputs();
        take_breq();
        take_bret();
        take_m2s();
        take_drs();
        if (breq_credit && core_up) be.credit_sampled(now);
        if (!drs_ready) model.last_ready_low = now;
        thr_before = model.thr;
        model.tick(now, be.fe_credits);
        if (trace_slice >= 0 && model.thr != thr_before)
          $display("TRACE %0d throttle %0d, %0d credits", now, model.thr, be.fe_credits);
        watchdog();
      end
      drive();
      if (ctl_phase === 1'b1 && first_r >= 0) drive_control();
    end
  end

  function automatic void watch_resets();
    bit ctl_edge_before = phase_prev;

    if (core_rst_n && !core_prev) begin
      edge_r = now;
      if (first_r < 0) first_r = now;
    end
    if (!core_rst_n && core_prev) reset_low_edge = now;
    if (!core_rst_n && !ctl_rst_n) joint_reset = 1;
    core_up = core_rst_n && edge_r >= 0 && now >= edge_r + 6;

    // the divider runs from the first core release on, through either reset alone
    if (first_r >= 0 && now >= first_r + 8) begin
      if ($isunknown(ctl_phase)) fail("ctl_phase is unknown");
      else if (phase_checked && ctl_phase == phase_prev) fail("ctl_phase did not alternate");
      phase_checked = 1;
    end

    // control reset changes only just after ctl_clk edges, and rises only after the core
    if (ctl_rst_n != ctl_prev) begin
      assert (ctl_edge_before)
        else fail("ctl_rst_n changed just after a clk edge that is not a ctl_clk edge");
      if (ctl_rst_n) begin
        assert (core_rst_n) else fail("ctl_rst_n rose while core_rst_n was low");
        if (joint_reset)
          assert (edge_r >= 0 && now - edge_r >= 8)
            else fail($sformatf("ctl_rst_n rose %0d clk cycles after core_rst_n, 8 needed", now - edge_r));
        joint_reset = 0;
      end
    end

    // AXI4-Lite readies stay low in a control reset and until C+2
    if (ctl_phase === 1'b1 && first_r >= 0) begin
      if (!ctl_rst_n) begin
        ctl_low_edges++;
        if (ctl_low_edges == 1) begin
          model.control_reset(now);
          model.counters_lost();
        end
        if (ctl_low_edges >= 3 && (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0))
          fail("AXI4-Lite ready high during a control reset");
      end
      else if (ctl_low_edges > 0) begin
        edge_c = now;
        ctl_low_edges = 0;
        model.control_reset(now);
        if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0)
          fail("AXI4-Lite ready high at the first control edge after a control reset");
      end
    end

    // nothing moves before R+6, nor once a core reset has acted
    if ((core_rst_n && edge_r >= 0 && now < edge_r + 6) || (!core_rst_n && now >= reset_low_edge + 6)) begin
      if (m2s_ready !== 1'b0) fail("m2s_ready not low in or just after a core reset");
      if (bret_ready !== 1'b0) fail("bret_ready not low in or just after a core reset");
      if (breq_valid !== 1'b0) fail("breq_valid not low in or just after a core reset");
      if (drs_valid !== 1'b0) fail("drs_valid not low in or just after a core reset");
    end

    core_prev = core_rst_n;
    ctl_prev = ctl_rst_n;
    phase_prev = ctl_phase === 1'b1;
  endfunction

  function automatic void watch_outputs();
    if (!core_up) return;
    if ($isunknown({m2s_ready, bret_ready, breq_valid, drs_valid}))
      fail("unknown value on a valid or ready output");
    if (drs_valid === 1'b1 && $isunknown(drs_tag)) fail("drs_tag unknown with drs_valid high");
    if (drs_pending) begin
      if (drs_valid !== 1'b1) fail("drs_valid fell before its handshake");
      else if (drs_tag != drs_prev_tag || drs_data != drs_prev_data)
        fail("DRS payload changed before its handshake");
    end
    drs_pending = drs_valid === 1'b1 && !drs_ready;
    drs_prev_tag = drs_tag;
    drs_prev_data = drs_data;
  endfunction

  function automatic void take_breq();
    bit [1:0] op;
    bit [9:0] id;
    line_t addr;
    if (breq_valid !== 1'b1) return;
    if ($isunknown(breq_req)) begin
      fail("breq_req unknown with breq_valid high");
      return;
    end
    op = breq_req[1:0];
    id = breq_req[11:2];
    addr = breq_req[57:12];
    if (breq_req[63:58] != 0) fail($sformatf("breq_req reserved bits 0x%02x, not 0", breq_req[63:58]));
    if (op == 2'd3) begin
      fail($sformatf("backend request with op 3 (ID 0x%03x)", id));
      return;
    end
    if (trace_slice == 8 || trace_slice == int'(addr[2:0]))
      $display("TRACE %0d breq op %0d id 0x%03x line 0x%012x", now, op, id, addr);
    requests_sent.push_back(be.take(op, id, addr, now));
    model.backend_request(op, id, addr, now);
    if (op == BE_DEMAND) begin
      demand_requests++;
      demand_by_slice[addr[2:0]]++;
      demand_in_use++;
      if (demand_in_use > demand_in_use_max) demand_in_use_max = demand_in_use;
    end
    else begin
      spec_requests++;
      if (op == BE_LOOKUP) lookups[addr[2:0]]++;
      if (demand_in_use >= 128) spec_while_full++;
    end
  endfunction

  function automatic void take_bret();
    srf_be_request r;
    if (bret_valid && bret_ready === 1'b1) begin
      r = bret_cur;
      bret_cur = null;
      r.taken = now;
      if (trace_slice == 8 || trace_slice == int'(r.addr[2:0]) || r.bogus)
        $display("TRACE %0d bret id 0x%03x miss %0d bogus %0d line 0x%012x", now, r.id, r.miss, r.bogus, r.addr);
      be.returned(r);
      model.backend_return(r.op, r.id, r.miss, r.bogus, now);
      bret_lines++;
      if (!r.bogus && !r.miss && r.op != BE_DEMAND) begin
        fills[r.id[8:6]]++;
        if (track_fills) begin
          filled_addr.push_back(r.addr);
          filled_time.push_back(now);
        end
      end
      if (!r.bogus && r.op == BE_DEMAND) demand_in_use--;
      if (watch_slice < 0 || r.op == BE_DEMAND || r.id[8:6] != watch_slice)
        if (now - r.offered - 1 > bret_wait_max) bret_wait_max = int'(now - r.offered - 1);
    end
    if (bret_valid && bret_ready !== 1'b1) begin
      bret_stall_run++;
      if (bret_stall_run > bret_stall_max) bret_stall_max = bret_stall_run;
    end
    else bret_stall_run = 0;
  endfunction

  function automatic void take_m2s();
    srf_m2s_item it;
    if (!(m2s_valid && m2s_ready === 1'b1)) return;
    it = m2s_cur;
    m2s_cur = null;
    it.accepted = now;
    m2s_accepts++;
    if (m2s_first_accept < 0) m2s_first_accept = now;
    last_accept = now;
    if (trace_slice == 8 || trace_slice == slice_of(it.addr))
      $display("TRACE %0d m2s op %0d tag 0x%04x line 0x%012x", now, it.opcode, it.tag, it.addr);
    if (it.opcode == OP_MEMSPECRD) model.hint(it.addr, now);
    else if (is_read(it.opcode)) begin
      srf_read r = model.read(it.tag, it.addr, now, it.measure);
      if (trace_slice == 8 || trace_slice == slice_of(it.addr)) $display("TRACE %0d   read kind %s", now, r.kind.name());
    end
    else if (is_inv(it.opcode)) begin
      model.invalidate(it.addr, now);
      if (it.written != 0) mem.commit(it.addr, it.written);
    end
    else model.sure_count(C_OPCODE_DROP);
  endfunction

  function automatic void take_drs();
    if (!(drs_valid === 1'b1 && drs_ready)) return;
    if (model.reads.exists(drs_tag)) drs_by_slice[slice_of(model.reads[drs_tag].addr)]++;
    if (trace_slice >= 0) $display("TRACE %0d drs tag 0x%04x", now, drs_tag);
    model.drs(drs_tag, drs_data, now);
    tag_busy.delete(int'(drs_tag));
    drs_lines++;
    last_drs = now;
  endfunction

  function automatic void watchdog();
    if (model.reads.size() > 0 && now - last_drs > 6000 && now - last_accept > 6000) begin
      fail($sformatf("watchdog: no DRS line for 6000 cycles with %0d reads outstanding", model.reads.size()));
      finish_run();
    end
    if (m2s_cur != null && now - last_accept > 6000) begin
      fail("watchdog: an M2S request has waited 6000 cycles");
      finish_run();
    end
    if (now > max_cycles) begin
      fail($sformatf("watchdog: the run has not ended after %0d cycles", max_cycles));
      finish_run();
    end
  endfunction

  function automatic void drive();
    bit [127:0] noise_bits;

    // core reset, owned here so that every port drops with it
    if (core_reset_left > 0) begin
      if (core_rst_n) begin
        m2s_q.delete();
        m2s_cur = null;
        bret_cur = null;
        be.reset();
        model.core_reset(now);
        model.counters_lost();
        tag_busy.delete();
        demand_in_use = 0;
      end
      core_reset_left--;
      core_rst_n <= core_reset_left == 0;
      m2s_valid <= 0;
      bret_valid <= 0;
      breq_credit <= 0;
      drs_ready <= 0;
      return;
    end

    if (core_rst_n && edge_r >= 0 && now == edge_r + 5) be.start();
    breq_credit <= core_rst_n ? be.credit_pulse() : 1'b0;

    // M2S
    if (m2s_cur == null) begin
      if (core_rst_n && !m2s_hold && m2s_q.size() > 0 && !(m2s_gap_pct > 0 && chance(m2s_gap_pct))) begin
        m2s_cur = m2s_q.pop_front();
        m2s_valid <= 1;
        m2s_req <= m2s_cur.req;
      end
      else begin
        m2s_valid <= 0;
        if (noise) begin
          noise_bits = {rng64(), rng64()};
          m2s_req <= noise_bits[79:0];
        end
      end
    end

    // backend returns
    if (bret_cur == null) begin
      if (core_rst_n) bret_cur = be.next_return(now);
      if (bret_cur != null) begin
        bret_valid <= 1;
        bret_id <= bret_cur.id;
        bret_miss <= bret_cur.miss;
        bret_data <= bret_cur.data;
      end
      else begin
        bret_valid <= 0;
        if (noise) begin
          bret_id <= 10'(rng64());
          bret_miss <= 1'(rng64());
          bret_data <= junk_line();
        end
      end
    end

    drs_ready <= core_rst_n && (drs_ready_pct >= 100 || chance(drs_ready_pct));
  endfunction

  // control domain, at ctl_clk edges: the control reset and the AXI4-Lite master
  function automatic void drive_control();
    // power-up release, at least four control cycles after the core release
    if (ctl_reset_left < 0) begin
      if (now >= first_r + 9) begin
        ctl_rst_n <= 1;
        ctl_reset_left = 0;
      end
      return;
    end
    if (ctl_reset_left > 0) begin
      if (ctl_rst_n) begin
        if (axi_cur != null) begin
          axi_cur.done = 1;
          axi_cur = null;
        end
        axil_awvalid <= 0;
        axil_wvalid <= 0;
        axil_bready <= 0;
        axil_arvalid <= 0;
        axil_rready <= 0;
      end
      ctl_reset_left--;
      ctl_rst_n <= ctl_reset_left == 0;
      if (ctl_reset_left == 0 && axi_q.size() > 0 && axi_q[0].at_release) axi_start();
      return;
    end
    if (!ctl_rst_n) return;
    if (axi_cur != null) axi_step();
    else if (axi_q.size() > 0) axi_start();
  endfunction

  function automatic void axi_start();
    srf_axi_op op = axi_q.pop_front();
    axi_cur = op;
    if (op.write) begin
      if (op.order != 2) begin
        axil_awvalid <= 1;
        axil_awaddr <= op.addr;
      end
      if (op.order != 1) begin
        axil_wvalid <= 1;
        axil_wdata <= op.data;
        axil_wstrb <= 4'(rnd(16));
      end
      axil_bready <= op.delay == 0;
    end
    else begin
      axil_arvalid <= 1;
      axil_araddr <= op.addr;
      axil_rready <= op.delay == 0;
    end
  endfunction

  function automatic void axi_finish(int resp);
    axi_cur.resp = resp;
    axi_cur.done = 1;
    axi_cur = null;
  endfunction

  function automatic void axi_step();
    srf_axi_op op = axi_cur;
    op.edges++;
    if (op.edges > 100) begin
      fail($sformatf("AXI4-Lite %s of 0x%03x got no response", op.write ? "write" : "read", op.addr));
      axil_awvalid <= 0;
      axil_wvalid <= 0;
      axil_bready <= 0;
      axil_arvalid <= 0;
      axil_rready <= 0;
      axi_finish(-1);
      return;
    end
    if (op.write) begin
      if (axil_bvalid === 1'b1 && !(op.addr_done && op.data_done))
        fail($sformatf("AXI4-Lite bvalid before the write to 0x%03x was taken", op.addr));
      if (axil_awvalid && axil_awready === 1'b1) begin
        op.addr_done = 1;
        axil_awvalid <= 0;
        if (op.order == 1) begin
          axil_wvalid <= 1;
          axil_wdata <= op.data;
          axil_wstrb <= 4'(rnd(16));
        end
      end
      if (axil_wvalid && axil_wready === 1'b1) begin
        op.data_done = 1;
        axil_wvalid <= 0;
        if (op.order == 2) begin
          axil_awvalid <= 1;
          axil_awaddr <= op.addr;
        end
      end
      if (axil_bvalid === 1'b1 && axil_bready) begin
        axil_bready <= 0;
        if (axil_bresp == AXI_OKAY) model.set_register(op.addr, op.data, now);
        axi_finish(int'(axil_bresp));
      end
      else if (axil_bvalid === 1'b1 && op.delay > 0) begin
        op.delay--;
        if (op.delay == 0) axil_bready <= 1;
      end
    end
    else begin
      if (axil_rvalid === 1'b1 && !op.addr_done)
        fail($sformatf("AXI4-Lite rvalid before the read of 0x%03x was taken", op.addr));
      if (op.held && (axil_rvalid !== 1'b1 || axil_rdata !== op.held_data))
        fail($sformatf("AXI4-Lite read data of 0x%03x changed before its handshake", op.addr));
      if (axil_arvalid && axil_arready === 1'b1) begin
        op.addr_done = 1;
        axil_arvalid <= 0;
      end
      if (axil_rvalid === 1'b1 && axil_rready) begin
        axil_rready <= 0;
        op.rdata = axil_rdata;
        axi_finish(int'(axil_rresp));
      end
      else if (axil_rvalid === 1'b1) begin
        op.held = 1;
        op.held_data = axil_rdata;
        if (op.delay > 0) op.delay--;
        if (op.delay == 0) axil_rready <= 1;
      end
    end
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("NOTE run %s: %0d cycles, %0d M2S requests, %0d DRS lines, %0d backend requests, %0d errors",
             test_name, now, m2s_accepts, drs_lines, be.requests, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // test-side helpers, called between edges

  // lines of the slice served without a demand read
  function automatic longint hits(int slice);
    return drs_by_slice[slice] - demand_by_slice[slice];
  endfunction

  task automatic step(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  function automatic bit [15:0] alloc_tag();
    while (tag_busy.exists(next_tag & 16'hffff)) next_tag++;
    tag_busy[next_tag & 16'hffff] = 1;
    return 16'(next_tag++);
  endfunction

  function automatic srf_m2s_item request(bit [3:0] opcode, line_t addr);
    srf_m2s_item it = new;
    it.opcode = opcode;
    it.addr = addr;
    it.tag = is_read(opcode) ? alloc_tag() : 16'(rng64());
    it.req = m2s_encode(opcode, it.tag, addr);
    m2s_q.push_back(it);
    return it;
  endfunction

  function automatic void hint(line_t addr);
    void'(request(OP_MEMSPECRD, addr));
  endfunction

  function automatic srf_m2s_item read(line_t addr, bit measure = 0, bit rddata = 0);
    srf_m2s_item it = request(rddata ? OP_MEMRDDATA : OP_MEMRD, addr);
    it.measure = measure;
    return it;
  endfunction

  // a host write on either port: ordered by the backend, then invalidated here
  function automatic void host_write(line_t addr, bit nt = 0);
    srf_m2s_item it = request(nt ? OP_MEMINVNT : OP_MEMINV, addr);
    it.written = mem.write(addr);
  endfunction

  function automatic void invalidate(line_t addr, bit nt = 0);
    void'(request(nt ? OP_MEMINVNT : OP_MEMINV, addr));
  endfunction

  function automatic bit busy();
    return m2s_q.size() > 0 || m2s_cur != null || model.reads.size() > 0 || !be.idle()
        || bret_cur != null || model.spec_ids.size() > 0;
  endfunction

  // idle for 40 cycles in a row, so that lookups still queued and prefetches after a miss show up
  task automatic wait_idle(string where, int limit = 20000);
    int n = 0;
    int idle = 0;
    while (idle < 2 * SETTLE + 8 && n < limit) begin
      step(1);
      n++;
      idle = busy() ? 0 : idle + 1;
    end
    if (idle < 2 * SETTLE + 8) begin
      fail($sformatf("%s: traffic did not drain in %0d cycles (%0d reads, %0d backend requests open)",
                     where, limit, model.reads.size(), be.buffer.size()));
      return;
    end
    model.quiet(now);
  endtask

  task automatic wait_until(longint at);
    while (now < at) step(1);
  endtask

  // AXI4-Lite master, stepped at ctl_clk edges by the edge process

  int axi_ready_delay = 0;

  task automatic axi_write(bit [11:0] addr, bit [31:0] data, output int resp, input int order = 0);
    srf_axi_op op = new;
    op.write = 1;
    op.addr = addr;
    op.data = data;
    op.order = order;
    op.delay = axi_ready_delay;
    axi_q.push_back(op);
    while (!op.done) step(1);
    resp = op.resp;
  endtask

  task automatic axi_read(bit [11:0] addr, output bit [31:0] data, output int resp, input bit at_release = 0);
    srf_axi_op op = new;
    op.addr = addr;
    op.delay = axi_ready_delay;
    op.at_release = at_release;
    axi_q.push_back(op);
    while (!op.done) step(1);
    resp = op.resp;
    data = op.rdata;
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, int expect_resp = AXI_OKAY, int order = 0);
    int resp;
    axi_write(addr, data, resp, order);
    if (resp != expect_resp)
      fail($sformatf("write of 0x%08x to 0x%03x: response %0d, expected %0d", data, addr, resp, expect_resp));
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data, input int expect_resp = AXI_OKAY);
    int resp;
    axi_read(addr, data, resp);
    if (resp != expect_resp)
      fail($sformatf("read of 0x%03x: response %0d, expected %0d", addr, resp, expect_resp));
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] value, string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x", what, addr, data, value));
  endtask

  task automatic read_counters(output bit [31:0] values[NUM_COUNTERS]);
    for (int i = 0; i < NUM_COUNTERS; i++) reg_read(12'(REG_COUNTERS + 4 * i), values[i]);
  endtask

  task automatic check_counters(string where);
    bit [31:0] values[NUM_COUNTERS];
    read_counters(values);
    void'(model.check_counters(values, where));
  endtask

  task automatic clear_counters();
    for (int i = 0; i < NUM_COUNTERS; i++) reg_write(12'(REG_COUNTERS + 4 * i), 32'(rng64()));
    model.clear_counters();
  endtask

  // free credits and throttle, at a quiet point
  task automatic check_status(string where);
    bit [31:0] data;
    reg_read(REG_STATUS, data);
    if (data[7:0] != 8'(be.fe_credits) || data[8] != model.thr || data[31:9] != 0)
      fail($sformatf("%s: STATUS 0x%03x, expected %0d free credits and throttled %0d", where, data,
                     be.fe_credits, model.thr));
  endtask

  task automatic check_registers(int floor_value, int resume_value, int age_value, string where);
    reg_expect(REG_ID, ID_VALUE, where);
    reg_expect(REG_CREDIT_FLOOR, 32'(floor_value), where);
    reg_expect(REG_CREDIT_RESUME, 32'(resume_value), where);
    reg_expect(REG_AGE_LIMIT, 32'(age_value), where);
  endtask

  task automatic configure(int floor_value, int resume_value, int age_value);
    bit [31:0] data;
    // keep resume at or above the floor at every step
    reg_read(REG_CREDIT_FLOOR, data);
    if (floor_value > int'(data[7:0])) begin
      reg_write(REG_CREDIT_RESUME, 32'(resume_value));
      reg_write(REG_CREDIT_FLOOR, 32'(floor_value));
    end
    else begin
      reg_write(REG_CREDIT_FLOOR, 32'(floor_value));
      reg_write(REG_CREDIT_RESUME, 32'(resume_value));
    end
    reg_write(REG_AGE_LIMIT, 32'(age_value));
  endtask

  // resets

  task automatic power_up();
    while (!ctl_rst_n) step(1);
    step(8);
  endtask

  task automatic core_reset(int cycles);
    core_reset_left = cycles;
    step(1);
  endtask

  // a control reset of some ctl_clk cycles
  task automatic control_reset(int ctl_cycles);
    ctl_reset_left = ctl_cycles;
    while (ctl_reset_left != 0 || !ctl_rst_n) step(1);
  endtask

  // the read is issued at the edge that releases the reset
  task automatic control_reset_then_read(int ctl_cycles, bit [11:0] addr, output bit [31:0] data,
                                         output int resp);
    fork
      axi_read(addr, data, resp, 1);
      control_reset(ctl_cycles);
    join
  endtask

  // figures

  function automatic string fixed3(real value);
    return $sformatf("%0.3f", value);
  endfunction

  // lines and traffic

  int line_index = 0;

  function automatic line_t fresh(int slice, bit miss = 0);
    return make_line(slice, miss, line_index++, 1);
  endfunction

  // a line with scattered key bits for an entry, or with all of them inverted
  function automatic line_t keyed_line(int slice, int entry, bit miss, bit invert);
    line_t addr = 46'(mix64(64'h6B65_7900 + 64'(64 * slice + entry)));
    if (invert) addr = ~addr;
    addr[2:0] = 3'(slice);
    addr[MISS_BIT] = miss;
    return addr;
  endfunction

  function automatic line_t pool_line(int region, int i, int slices = 8);
    return make_line(i % slices, (i / slices) % 2, i, region);
  endfunction

  // a staged line of the slice (or any slice for -1), written at least min_age cycles ago
  function automatic bit take_filled(int slice, int min_age, output line_t addr);
    foreach (filled_addr[i]) begin
      if (now - filled_time[i] < min_age) break;
      if (slice >= 0 && slice_of(filled_addr[i]) != slice) continue;
      addr = filled_addr[i];
      filled_addr.delete(i);
      filled_time.delete(i);
      return 1;
    end
    return 0;
  endfunction

  function automatic void unhandled(line_t addr);
    bit [3:0] opcodes[11] = '{4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15};
    void'(request(opcodes[rnd(11)], addr));
  endfunction

  // random traffic over a pool of lines; reads favour recently hinted lines
  task automatic traffic(int cycles, int region, int pool_size, int hint_pct, int read_pct,
                         int write_pct, int other_pct, int backlog = 3, int slices = 8);
    line_t recent[$];
    line_t addr;
    int pick;
    for (int c = 0; c < cycles; c++) begin
      step(1);
      if (!core_rst_n || m2s_q.size() >= backlog) continue;
      addr = pool_line(region, rnd(pool_size), slices);
      pick = rnd(100);
      if (pick < hint_pct) begin
        hint(addr);
        recent.push_back(addr);
        if (recent.size() > 48) void'(recent.pop_front());
      end
      else if (pick < hint_pct + read_pct) begin
        if (recent.size() > 0 && chance(70)) addr = recent[rnd(recent.size())];
        void'(read(addr, 0, chance(25)));
      end
      else if (pick < hint_pct + read_pct + write_pct) host_write(addr, chance(50));
      else if (pick < hint_pct + read_pct + write_pct + other_pct) begin
        case (rnd(3))
          0: unhandled(addr);
          1: invalidate(addr, chance(50));
          default: void'(read(addr, 0, 1));
        endcase
      end
    end
  endtask

  // writes from the other CXL port: ordered by the backend, then a MemInv on this port
  task automatic other_port_writes(int cycles, int region, int pool_size, int every, int slices = 8);
    for (int c = 0; c < cycles; c++) begin
      step(1);
      if (core_rst_n && rnd(every) == 0) host_write(pool_line(region, rnd(pool_size), slices), chance(50));
    end
  endtask

  task automatic invalidate_pool(int region, int pool_size, int slices = 8);
    for (int i = 0; i < pool_size; i++) begin
      invalidate(pool_line(region, i, slices), chance(50));
      while (m2s_q.size() > 4) step(1);
    end
  endtask

  task automatic quiet_ports();
    m2s_gap_pct = 0;
    drs_ready_pct = 100;
    be.ret_gap_pct = 0;
    be.credit_gap_pct = 0;
    be.jitter = 0;
    axi_ready_delay = 0;
  endtask

  task automatic stage(line_t lines[$]);
    foreach (lines[i]) hint(lines[i]);
    wait_idle("staging");
  endtask

  task automatic wait_issued(line_t addr, int limit = 200);
    int n = 0;
    while (n < limit && !(model.entries.exists(addr) && model.entries[addr].spec_out)) begin
      step(1);
      n++;
    end
    if (n >= limit) fail($sformatf("no lookup issued for line 0x%012x in %0d cycles", addr, limit));
  endtask

  task automatic expect_exact(string where);
    string open_counts = "";
    if (model.exact()) return;
    foreach (model.lo[i])
      if (model.lo[i] != model.hi[i])
        open_counts = {open_counts, $sformatf(" %s %0d to %0d", counter_name(i), model.lo[i], model.hi[i])};
    fail($sformatf("%s: the expected counts are not determined:%s", where, open_counts));
  endtask

  // power-up, defaults, then the run's settings
  task automatic start(int floor_value, int resume_value, int age_value);
    power_up();
    model.clear_counters();
    check_registers(FLOOR_DEFAULT, RESUME_DEFAULT, AGE_DEFAULT, "defaults after power-up");
    while (be.to_grant > 0) step(1);
    step(2 * SETTLE);
    check_status("after power-up");
    check_counters("after power-up");
    configure(floor_value, resume_value, age_value);
    check_registers(floor_value, resume_value, age_value, "settings");
  endtask

  task automatic finish_checks(string where);
    quiet_ports();
    wait_idle(where);
    check_counters(where);
    check_status(where);
  endtask

  // run 1: mixed traffic with backpressure on every port

  task automatic test_mixed();
    bit [31:0] data;
    be.nbuf = 40;
    start(16, 40, 6);
    model.loose = 1;
    clear_counters();
    noise = 1;
    m2s_gap_pct = 20;
    drs_ready_pct = 70;
    be.ret_gap_pct = 30;
    be.credit_gap_pct = 40;
    be.jitter = 60;
    be.shuffle = 1;
    axi_ready_delay = 2;
    fork
      traffic(6000, 2, 192, 35, 35, 8, 12);
      other_port_writes(6000, 2, 192, 40);
      begin
        // register reads under traffic
        for (int i = 0; i < 40; i++) begin
          step(100 + rnd(60));
          reg_read(REG_STATUS, data);
          if (data[31:9] != 0 || data[7:0] > 8'(be.nbuf))
            fail($sformatf("STATUS 0x%08x under traffic", data));
          reg_read(12'(REG_COUNTERS + 4 * rnd(NUM_COUNTERS)), data);
          if (i % 8 == 3) reg_write(REG_AGE_LIMIT, 32'(4 + rnd(8)), AXI_OKAY, rnd(3));
        end
      end
    join
    m2s_gap_pct = 0;
    drs_ready_pct = 100;
    wait_idle("mixed traffic");
    invalidate_pool(2, 192);
    finish_checks("mixed traffic");
    $display("NOTE throttle changed %0d times, at most %0d backend buffers used", model.thr_changes,
             be.in_buffers_max);
  endtask

  // run 2: staged hits, in-flight hits, demand reads, hit latency at every frame phase

  task automatic test_hits();
    line_t lines[$], more[$];
    line_t addr;
    start(16, 32, 0);
    clear_counters();
    model.hit_limit_check = 1;

    // staged hits one at a time, hit and miss lookups, every slice
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < 4; k++) lines.push_back(fresh(s, k[0]));
    stage(lines);
    foreach (lines[i]) begin
      void'(read(lines[i], 1, i % 3 == 0));
      step(14);
    end
    wait_idle("staged hits");
    check_counters("staged hits");

    // reads that wait for the line, one or two per entry
    lines.delete();
    be.hold_spec = 1;
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < 2; k++) begin
        addr = fresh(s, k[0]);
        lines.push_back(addr);
        hint(addr);
      end
    step(60);
    foreach (lines[i]) begin
      void'(read(lines[i]));
      if (i % 4 == 1) void'(read(lines[i], 0, 1));
    end
    step(60);
    be.hold_spec = 0;
    be.release_all(now);
    wait_idle("in-flight hits");
    check_counters("in-flight hits");

    // demand reads, twice for one line, back to back
    for (int i = 0; i < 16; i++) void'(read(fresh(i % 8)));
    addr = fresh(3);
    void'(read(addr));
    void'(read(addr, 0, 1));
    wait_idle("demand reads");

    // duplicate hints, staged and in flight, and unhandled opcodes
    lines.delete();
    for (int s = 0; s < 8; s++) lines.push_back(fresh(s));
    stage(lines);
    foreach (lines[i]) begin
      hint(lines[i]);
      unhandled(lines[i]);
    end
    addr = fresh(6, 1);
    hint(addr);
    hint(addr);
    step(10);
    hint(addr);
    wait_idle("duplicates");
    foreach (lines[i]) void'(read(lines[i], 1));
    void'(read(addr, 1));
    for (int op = 3; op < 16; op++)
      if (op != 8 && op != 9) void'(request(4'(op), fresh(op % 8)));
    wait_idle("duplicate hints and unhandled opcodes");
    check_counters("duplicate hints and unhandled opcodes");

    frame_phases();
    expect_exact("hits");
    finish_checks("hits");
    $display("NOTE worst hit latency %0d cycles over %0d staged hits", model.worst_hit, model.hits_measured);
    foreach (model.lat_hist[l]) $display("NOTE   %0d hits took %0d cycles", model.lat_hist[l], l);
  endtask

  // a read of a staged line offset by k cycles from a fill in the same slice
  task automatic frame_phases();
    line_t staged[$], incoming[$];
    longint t0;
    for (int k = -4; k <= 4; k++) begin
      staged.delete();
      incoming.delete();
      staged.push_back(fresh(2));
      stage(staged);
      be.hold_spec = 1;
      incoming.push_back(fresh(2));
      hint(incoming[0]);
      wait_issued(incoming[0]);
      step(30);
      be.hold_spec = 0;
      t0 = now;
      be.release_line(incoming[0], t0 + 6);
      wait_until(t0 + 5 + k);
      void'(read(staged[0], 1));
      wait_idle("single fill phase");
    end

    // back-to-back fills every four cycles, reads at each phase of the frame
    for (int k = 0; k < 4; k++) begin
      staged.delete();
      incoming.delete();
      for (int j = 0; j < 4; j++) staged.push_back(fresh(2));
      stage(staged);
      be.hold_spec = 1;
      for (int j = 0; j < 4; j++) begin
        incoming.push_back(fresh(2));
        hint(incoming[j]);
      end
      foreach (incoming[j]) wait_issued(incoming[j]);
      step(30);
      be.hold_spec = 0;
      t0 = now;
      foreach (incoming[j]) be.release_line(incoming[j], t0 + 6 + 4 * j);
      for (int j = 0; j < 4; j++) begin
        wait_until(t0 + 5 + 4 * j + k);
        void'(read(staged[j], 1));
      end
      wait_idle("fill frame phase");
    end
  endtask

  // run 3: throttle entry and exit, withdrawals against reads, toggling under load

  task automatic test_throttle();
    line_t staged[$], lines[$];
    line_t addr;
    int throttle_changes;
    start(16, 32, 0);
    clear_counters();

    // an outstanding demand read throttles the block when the floor equals the buffers
    for (int s = 0; s < 8; s++) begin
      staged.push_back(fresh(s));
      staged.push_back(fresh(s, 1));
    end
    stage(staged);

    // Lines land for reads that already wait in slice 2 while DRS is stalled, so their
    // entries stay staged with the reads waiting. The throttle may cancel none of them.
    be.hold_spec = 1;
    for (int j = 0; j < 8; j++) lines.push_back(fresh(2, j[0]));
    foreach (lines[j]) hint(lines[j]);
    foreach (lines[j]) wait_issued(lines[j]);
    foreach (lines[j]) void'(read(lines[j]));
    step(2 * SETTLE);
    drs_ready_pct = 0;
    step(4);
    be.hold_spec = 0;
    be.release_all(now);
    step(120);
    configure(128, 128, 0);
    step(2 * SETTLE);
    check_status("floor at the buffer count");
    be.hold_demand = 1;
    void'(read(fresh(0)));
    step(3 * SETTLE);
    check_status("throttled by one request");
    drs_ready_pct = 100;
    for (int s = 0; s < 8; s++) hint(fresh(s));
    foreach (staged[i]) void'(read(staged[i]));
    step(3 * SETTLE);
    check_status("throttled with demand reads held");
    check_counters("throttled");
    be.hold_demand = 0;
    be.release_all(now);
    wait_idle("throttle released");
    check_status("throttle released");
    configure(16, 32, 0);
    lines.delete();
    for (int s = 0; s < 8; s++) lines.push_back(fresh(s));
    stage(lines);
    foreach (lines[i]) void'(read(lines[i]));
    wait_idle("after the throttle");
    expect_exact("throttle entry and exit");
    check_counters("throttle entry and exit");

    // the first lookup throttles the block, so the hints queued behind it are withdrawn
    // while a read of one of them arrives k cycles after the first hint
    model.loose = 1;
    configure(128, 128, 0);
    for (int k = 0; k < 32; k++) begin
      lines.delete();
      for (int j = 0; j < 6; j++) lines.push_back(fresh(k % 8, k[4] & j[0]));
      foreach (lines[j]) hint(lines[j]);
      step(k / 2);
      void'(read(lines[1 + k % 2]));
      if (k % 4 == 0) void'(read(lines[3]));
      wait_idle("withdrawal against a read");
      foreach (lines[j]) invalidate(lines[j]);
      wait_idle("withdrawal clean-up");
    end

    // floor and resume moved under load
    throttle_changes = model.thr_changes;
    be.jitter = 150;
    configure(100, 110, 0);
    fork
      traffic(4000, 3, 256, 45, 40, 5, 10, 3);
      begin
        // high floors throttle with a few requests out, low ones only under bursts
        for (int i = 0; i < 24; i++) begin
          int floor_value = i % 2 ? 110 + rnd(12) : 8 + rnd(20);
          step(150);
          configure(floor_value, floor_value + rnd(i % 2 ? 7 : 12), 0);
        end
      end
    join
    wait_idle("throttle under load");
    configure(16, 32, 0);
    invalidate_pool(3, 256);
    finish_checks("throttle under load");
    $display("NOTE throttle changed %0d times under load", model.thr_changes - throttle_changes);
    if (model.thr_changes - throttle_changes < 10)
      fail("the throttle changed fewer than 10 times under load");
  endtask

  // run 4: entries age out

  // Every entry of two slices is filled with lookups held at the backend, so the slices
  // stay full through a throttle. The lines miss, so every entry also goes through the
  // prefetch after a miss. Each line is read 64 cycles before its age-out window opens.
  // Hints and reads go to each slice once every four cycles, its hit rate, so that no
  // read falls behind its time.
  task automatic full_pair(int first, int age_value);
    line_t lines[$];
    bit [31:0] full_before, full_after, throttle_before, throttle_after;
    model.entries_lo = 64;
    be.hold_spec = 1;
    for (int j = 0; j < 64; j++) begin
      for (int s = first; s < first + 2; s++) begin
        lines.push_back(keyed_line(s, j, 1, 0));
        hint(lines[$]);
      end
      step(4);
    end
    for (int s = first; s < first + 2; s++) hint(fresh(s));
    foreach (lines[i]) wait_issued(lines[i], 400);
    step(SETTLE);
    check_status("two slices full, every credit out");

    // a hint to a full slice while throttled counts once, as either drop
    configure(16, 32, age_value);
    step(2 * SETTLE);
    reg_read(12'(REG_COUNTERS + 4 * C_HINT_DROP_FULL), full_before);
    reg_read(12'(REG_COUNTERS + 4 * C_HINT_DROP_THROTTLE), throttle_before);
    for (int s = first; s < first + 2; s++) hint(fresh(s));
    step(2 * SETTLE);
    reg_read(12'(REG_COUNTERS + 4 * C_HINT_DROP_FULL), full_after);
    reg_read(12'(REG_COUNTERS + 4 * C_HINT_DROP_THROTTLE), throttle_after);
    if (full_after - full_before + throttle_after - throttle_before != 2)
      fail($sformatf("two hints to full throttled slices: HINT_DROP_FULL rose by %0d, HINT_DROP_THROTTLE by %0d",
                     full_after - full_before, throttle_after - throttle_before));
    model.move_count(C_HINT_DROP_THROTTLE, C_HINT_DROP_FULL, int'(full_after - full_before));
    configure(0, 0, age_value);
    step(2 * SETTLE);
    be.hold_spec = 0;
    be.release_all(now);

    foreach (lines[i]) begin
      wait_until(model.entries[lines[i]].alloc + 16 * age_value - 64);
      void'(read(lines[i]));
    end
    wait_idle("full slices");
    model.entries_lo = 48;
  endtask

  // Every entry of every slice ages out with its lookup outstanding or still queued, so
  // every return is discarded. The 512 hints are all taken before the first window
  // opens, so each slice fills its 64 entries. The floor is 0, so the lookups that find
  // no credit stay queued instead of being withdrawn.
  task automatic full_age_out(int age_value);
    line_t lines[$];
    longint last;
    model.entries_lo = 64;
    configure(0, 0, age_value);
    step(2 * SETTLE);
    be.hold_spec = 1;
    for (int j = 0; j < 64; j++)
      for (int s = 0; s < 8; s++) begin
        lines.push_back(fresh(s));
        hint(lines[$]);
      end
    while (m2s_q.size() > 0 || m2s_cur != null) step(1);
    last = now;
    foreach (lines[i])
      if (!model.entries.exists(lines[i]) || model.entries[lines[i]].alloc + 16 * age_value - 2 < last)
        fail($sformatf("full age-out: line 0x%012x not allocated in time", lines[i]));
    wait_until(last + 16 * (age_value + 1) + 8 + 80 + 2 * SETTLE);
    be.hold_spec = 0;
    be.release_all(now);
    wait_idle("discarded returns");
    foreach (lines[i]) void'(read(lines[i]));
    wait_idle("full age-out");
    model.entries_lo = 48;
  endtask

  task automatic test_aging();
    line_t early[$], late[$], lines[$];
    longint t0;
    start(16, 32, 6);
    clear_counters();

    // every entry aged out, then full slices two at a time, which need every entry free again
    full_age_out(36);
    expect_exact("full age-out");
    check_counters("full age-out");
    configure(0, 0, 44);
    for (int first = 0; first < 8; first += 2) full_pair(first, 44);
    expect_exact("full slices");
    check_counters("full slices");
    configure(16, 32, 6);
    step(2 * SETTLE);

    // read half before AGE_LIMIT of 6 expires, the rest well after
    t0 = now;
    for (int s = 0; s < 8; s++) early.push_back(fresh(s));
    for (int s = 0; s < 8; s++) late.push_back(fresh(s));
    foreach (early[i]) hint(early[i]);
    foreach (late[i]) hint(late[i]);
    wait_until(t0 + 62);
    foreach (early[i]) void'(read(early[i], 1));
    wait_until(t0 + 16 * 7 + 8 + 80);
    foreach (late[i]) void'(read(late[i]));
    wait_idle("age limit 6");
    check_counters("age limit 6");

    // aging off keeps lines
    configure(16, 32, 0);
    lines.delete();
    for (int s = 0; s < 8; s++) lines.push_back(fresh(s));
    stage(lines);
    step(400);
    foreach (lines[i]) void'(read(lines[i]));
    wait_idle("aging off");

    // the largest limit
    configure(16, 32, 255);
    lines.delete();
    for (int s = 0; s < 8; s++) lines.push_back(fresh(s, s[0]));
    stage(lines);
    step(500);
    foreach (lines[i]) void'(read(lines[i]));
    wait_idle("age limit 255");

    // a short limit on staged lines, and on lines whose prefetch is still out
    configure(16, 32, 3);
    lines.delete();
    for (int s = 0; s < 8; s++) lines.push_back(fresh(s, s[0]));
    foreach (lines[i]) hint(lines[i]);
    step(300);
    foreach (lines[i]) void'(read(lines[i]));
    wait_idle("age limit 3");
    expect_exact("aging");
    check_counters("aging");

    // reads across the age-out window itself
    configure(16, 32, 4);
    lines.delete();
    for (int j = 0; j < 24; j++) lines.push_back(fresh(j % 8));
    t0 = now;
    foreach (lines[j]) hint(lines[j]);
    for (int j = 0; j < 24; j++) begin
      wait_until(t0 + j + 16 * 4 - 12 + 2 * j);
      void'(read(lines[j]));
    end
    wait_idle("reads across the age-out");
    configure(16, 32, 0);
    finish_checks("aging");
  endtask

  // run 5: invalidates, writes from both ports, close sequences on one line, dropped returns

  task automatic test_invalidate();
    line_t lines[$];
    line_t addr;
    int id;
    string pattern;
    string patterns[8] = '{"HRI", "HIR", "RHI", "IHR", "HRIR", "HRRI", "HIHR", "RIHR"};
    start(16, 32, 0);
    clear_counters();

    // staged lines written by the host
    for (int s = 0; s < 8; s++) begin
      lines.push_back(fresh(s));
      lines.push_back(fresh(s, 1));
    end
    stage(lines);
    foreach (lines[i]) host_write(lines[i], i[0]);
    foreach (lines[i]) void'(read(lines[i]));
    wait_idle("staged lines written");
    check_counters("staged lines written");

    // lines written while their lookup is outstanding: the returns are dropped
    lines.delete();
    be.hold_spec = 1;
    for (int s = 0; s < 8; s++) lines.push_back(fresh(s, s[1]));
    foreach (lines[i]) hint(lines[i]);
    foreach (lines[i]) wait_issued(lines[i]);
    foreach (lines[i]) host_write(lines[i], i[0]);
    step(2 * SETTLE + 8);
    be.hold_spec = 0;
    be.release_all(now);
    step(3 * SETTLE);
    foreach (lines[i]) void'(read(lines[i]));
    wait_idle("outstanding lines written");

    // invalidates that find nothing
    for (int s = 0; s < 8; s++) host_write(fresh(s), s[0]);
    wait_idle("invalidates without entries");
    check_counters("outstanding lines written");

    // hint (H), read (R) and write (I) of one line close together
    for (int gap = 0; gap < 3; gap++)
      foreach (patterns[p]) begin
        pattern = patterns[p];
        addr = fresh((gap * 8 + p) % 8, p[0] ^ gap[0]);
        for (int c = 0; c < pattern.len(); c++) begin
          case (pattern[c])
            "H": hint(addr);
            "R": void'(read(addr));
            default: host_write(addr, c[0]);
          endcase
          step(gap);
        end
        if (p % 4 == 3) wait_idle("close sequence");
      end
    wait_idle("close sequences");
    check_counters("close sequences");

    // returns that match no request: a free entry, an unused demand index, a staged entry
    if (model.occupancy(3) != 0) fail("slice 3 still has entries before the dropped returns");
    void'(be.inject({1'b0, 3'd3, 6'd5}, 0));
    void'(be.inject(10'h200 | 10'd17, 0));
    lines.delete();
    lines.push_back(fresh(4));
    lines.push_back(fresh(5, 1));
    stage(lines);
    foreach (lines[i]) begin
      id = model.entries[lines[i]].id;
      void'(be.inject(10'(id), i[0]));
    end
    wait_idle("dropped returns");
    foreach (lines[i]) void'(read(lines[i], 1));
    wait_idle("reads after dropped returns");
    expect_exact("invalidates");
    check_counters("dropped returns");

    // writes from the other port racing hints and reads of the same lines
    model.loose = 1;
    be.jitter = 30;
    be.shuffle = 1;
    fork
      traffic(3000, 4, 64, 40, 45, 0, 0, 2);
      other_port_writes(3000, 4, 64, 6);
    join
    wait_idle("other-port writes");
    invalidate_pool(4, 64);
    finish_checks("invalidates");
  endtask

  // run 6: each cancel cause against a read waiting on an entry in flight

  // Every entry of every slice is queued with no credit left and no read, then withdrawn
  // by the throttle. Each must be freed, so the same hints allocate again afterwards.
  task automatic withdraw_all();
    line_t lines[$];
    configure(0, 0, 0);
    be.hold_demand = 1;
    for (int i = 0; i < 128; i++) begin
      void'(read(fresh(i % 8)));
      while (m2s_q.size() > 4) step(1);
    end
    while (demand_in_use < 128) step(1);
    step(SETTLE);
    check_status("every credit held by demand reads");

    model.entries_lo = 64;
    for (int j = 0; j < 64; j++)
      for (int s = 0; s < 8; s++) begin
        lines.push_back(keyed_line(s, j, j[0], 1));
        hint(lines[$]);
      end
    for (int s = 0; s < 8; s++) hint(fresh(s));
    while (m2s_q.size() > 0 || m2s_cur != null) step(1);
    step(2 * SETTLE);
    configure(16, 32, 0);
    step(300);
    be.hold_demand = 0;
    be.release_all(now);
    wait_idle("withdrawn entries");

    // Each slice is filled again after every way an entry is freed: the withdrawal,
    // an invalidate of a staged entry and a read of one.
    refill(lines, "after the withdrawal");
    invalidate_lines(lines);
    refill(lines, "after the invalidates");
    foreach (lines[i]) begin
      void'(read(lines[i]));
      while (m2s_q.size() > 4) step(1);
    end
    wait_idle("reads of full slices");
    refill(lines, "after the reads");
    invalidate_lines(lines);
    model.entries_lo = 48;
  endtask

  task automatic refill(line_t lines[$], string where);
    foreach (lines[i]) begin
      hint(lines[i]);
      while (m2s_q.size() > 4) step(1);
    end
    wait_idle($sformatf("hints %s", where));
  endtask

  task automatic invalidate_lines(line_t lines[$]);
    foreach (lines[i]) begin
      invalidate(lines[i], i[1]);
      while (m2s_q.size() > 4) step(1);
    end
    wait_idle("invalidates");
  endtask

  task automatic test_cancel();
    line_t lines[$], staged[$];
    line_t addr;
    start(16, 32, 0);
    clear_counters();

    // queued entries withdrawn with no read waiting
    withdraw_all();
    expect_exact("withdrawn entries");
    check_counters("withdrawn entries");

    // invalidate: the lookup or prefetch is outstanding, or still queued
    be.hold_spec = 1;
    for (int s = 0; s < 8; s++) lines.push_back(fresh(s, s[0]));
    foreach (lines[i]) hint(lines[i]);
    foreach (lines[i]) wait_issued(lines[i]);
    foreach (lines[i]) begin
      void'(read(lines[i]));
      host_write(lines[i], i[1]);
    end
    step(2 * SETTLE + 8);
    be.hold_spec = 0;
    be.release_all(now);
    wait_idle("invalidate against waiting reads");
    foreach (lines[i]) void'(read(lines[i]));
    lines.delete();
    for (int j = 0; j < 4; j++) lines.push_back(fresh(7, j[0]));
    foreach (lines[j]) hint(lines[j]);
    foreach (lines[j]) begin
      void'(read(lines[j]));
      host_write(lines[j]);
    end
    wait_idle("invalidate against queued entries");
    foreach (lines[j]) void'(read(lines[j]));
    wait_idle("reads after invalidates");
    check_counters("invalidate against waiting reads");

    // age-out while the prefetch is outstanding and a read waits
    configure(16, 32, 3);
    lines.delete();
    for (int s = 0; s < 8; s++) lines.push_back(fresh(s, 1));
    foreach (lines[i]) hint(lines[i]);
    step(12);
    foreach (lines[i]) void'(read(lines[i]));
    wait_idle("age-out against waiting reads");
    foreach (lines[i]) void'(read(lines[i]));
    wait_idle("reads after age-out");
    configure(16, 32, 0);
    expect_exact("invalidate and age-out against waiting reads");
    check_counters("age-out against waiting reads");

    // throttle: the first lookup throttles, the others wait with reads matched
    model.loose = 1;
    configure(128, 128, 0);
    for (int round = 0; round < 8; round++) begin
      lines.delete();
      for (int j = 0; j < 4; j++) lines.push_back(fresh(round, round[0] & j[0]));
      foreach (lines[j]) hint(lines[j]);
      step(round);
      foreach (lines[j]) void'(read(lines[j]));
      wait_idle("throttle against waiting reads");
      foreach (lines[j]) void'(read(lines[j]));
      wait_idle("reads after the throttle");
    end

    // throttle cancels staged lines while reads of them arrive
    for (int k = 0; k < 12; k++) begin
      staged.delete();
      for (int j = 0; j < 3; j++) staged.push_back(fresh((k + j) % 8));
      stage(staged);
      be.hold_demand = 1;
      void'(read(fresh(k % 8)));
      step(k);
      foreach (staged[j]) void'(read(staged[j]));
      step(40);
      be.hold_demand = 0;
      be.release_all(now);
      wait_idle("throttle against staged reads");
    end

    // the line of an outstanding lookup lands while throttled, with a read waiting
    be.hold_spec = 1;
    addr = fresh(5);
    hint(addr);
    wait_issued(addr);
    void'(read(addr));
    step(20);
    be.hold_spec = 0;
    be.release_all(now);
    wait_idle("outstanding line landing while throttled");
    configure(16, 32, 0);
    finish_checks("cancel");
  endtask

  // run 7: every hint to one slice while demand reads and other returns flow

  task automatic test_stride();
    line_t addr;
    longint t0, returns0;
    real rate;
    start(16, 32, 0);
    clear_counters();
    model.loose = 1;
    track_fills = 1;
    watch_slice = 0;
    for (int phase = 0; phase < 2; phase++) begin
      bret_stall_max = 0;
      bret_wait_max = 0;
      t0 = -1;
      for (int c = 0; c < 1600; c++) begin
        step(1);
        if (c == 200) begin
          t0 = now;
          returns0 = bret_lines;
        end
        if (m2s_q.size() >= 2) continue;
        case (c % 4)
          0: hint(fresh(0, phase == 1 && c % 8 == 0));
          1: void'(read(fresh(1 + rnd(7))));
          2: hint(fresh(1 + rnd(7), chance(30)));
          default: begin
            if (take_filled(0, 20, addr) || take_filled(-1, 20, addr)) void'(read(addr));
            else void'(read(fresh(1 + rnd(7))));
          end
        endcase
      end
      rate = real'(bret_lines - returns0) / real'(now - t0);
      if (phase == 0) begin
        $display("FIGURE return_lines_per_cycle %s", fixed3(rate));
        if (bret_wait_max > 16 || bret_stall_max > 16)
          fail($sformatf("stride: the return port was held (a return waited %0d cycles, bret_ready low %0d cycles)",
                         bret_wait_max, bret_stall_max));
      end
      $display("NOTE stride with %s lookups: %s returns per cycle, longest wait of another return %0d cycles, bret_ready low at most %0d cycles",
               phase == 0 ? "hitting" : "some missing", fixed3(rate), bret_wait_max, bret_stall_max);
      wait_idle("stride");
      while (take_filled(-1, 0, addr)) void'(read(addr));
      wait_idle("stride reads");
    end
    watch_slice = -1;
    finish_checks("stride");
  endtask

  // run 8: core reset alone in mid-traffic

  task automatic test_core_reset();
    bit [31:0] earlier[NUM_COUNTERS], during[NUM_COUNTERS], later[NUM_COUNTERS];
    line_t lines[$];
    srf_m2s_item first;
    start(20, 40, 0);
    clear_counters();
    for (int s = 0; s < 8; s++) lines.push_back(fresh(s, s[0]));
    stage(lines);
    for (int i = 0; i < 4; i++) void'(read(lines[i]));
    wait_idle("before the core reset");
    read_counters(earlier);
    void'(model.check_counters(earlier, "before the core reset"));

    for (int round = 0; round < 2; round++) begin
      // traffic in flight, then the reset
      model.loose = 1;
      m2s_gap_pct = 10;
      be.jitter = 20;
      if (round == 1) be.hold_spec = 1;
      traffic(400, 5 + round, 128, 40, 45, 5, 10, 3);
      core_reset(600);
      be.hold_spec = 0;
      quiet_ports();
      // STATUS is checked once the reset has had 8 cycles to act
      step(8);

      // registers and counters stay, STATUS shows no credit and throttled
      reg_expect(REG_STATUS, 32'h100, "STATUS in a core reset");
      read_counters(during);
      foreach (during[i])
        if (during[i] < earlier[i]) fail($sformatf("%s went down across traffic", counter_name(i)));
      check_registers(20, 40, 0, "registers in a core reset");
      reg_write(REG_AGE_LIMIT, 0);
      read_counters(later);
      foreach (later[i])
        if (later[i] != during[i])
          fail($sformatf("%s changed in a core reset, %0d then %0d", counter_name(i), during[i], later[i]));
      model.rebase(later);
      model.loose = 0;

      // a request offered from the first cycle after the reset ends
      while (core_reset_left > 1) step(1);
      first = round == 0 ? read(fresh(2)) : request(OP_MEMSPECRD, fresh(3));
      while (edge_r < 0 || core_rst_n == 0) step(1);
      while (m2s_cur == first || m2s_q.size() > 0) step(1);
      if (last_accept != edge_r + 6)
        note($sformatf("first request after the core reset taken at R+%0d", last_accept - edge_r));
      if (last_accept < edge_r + 6) fail("request taken before R+6");
      if (be.first_pulse != edge_r + 6)
        fail($sformatf("bench: first credit pulse at R+%0d", be.first_pulse - edge_r));
      while (be.to_grant > 0) step(1);
      wait_idle("after the core reset");
      check_status("after the core reset");
      check_counters("after the core reset");

      // strict traffic again
      lines.delete();
      for (int s = 0; s < 8; s++) lines.push_back(fresh(s, s[0] ^ round[0]));
      stage(lines);
      foreach (lines[i]) void'(read(lines[i]));
      for (int s = 0; s < 8; s++) void'(read(fresh(s)));
      wait_idle("traffic after the core reset");
      expect_exact("after the core reset");
      check_counters("traffic after the core reset");
      read_counters(earlier);
      reg_write(REG_AGE_LIMIT, 0);
    end
    check_registers(20, 40, 0, "registers after core resets");
    finish_checks("core reset");
  endtask

  // run 9: registers, then a control reset alone in mid-traffic

  task automatic test_ctl_reset();
    bit [31:0] values[NUM_COUNTERS];
    bit [31:0] data;
    line_t lines[$];
    int resp;
    bit [11:0] unmapped[10] = '{12'h004, 12'h018, 12'h01C, 12'h0FC, 12'h0F8, 12'h134, 12'h138,
                                12'h200, 12'h800, 12'hFFC};
    bit [11:0] rw[3] = '{REG_CREDIT_FLOOR, REG_CREDIT_RESUME, REG_AGE_LIMIT};
    bit [31:0] patterns[4] = '{32'hFFFF_FF5A, 32'h0000_00A5, 32'h1234_5600, 32'h0000_00FF};
    start(16, 32, 0);
    clear_counters();

    // read and write behaviour, all write orders and delayed readies
    foreach (rw[r])
      foreach (patterns[p]) begin
        axi_ready_delay = p;
        reg_write(rw[r], patterns[p], AXI_OKAY, p % 3);
        reg_expect(rw[r], {24'h0, patterns[p][7:0]}, "RW register");
      end
    axi_ready_delay = 0;
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'h0000_0000, AXI_OKAY, 1);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    foreach (unmapped[u]) begin
      reg_read(unmapped[u], data, AXI_SLVERR);
      if (data != 0) fail($sformatf("unmapped 0x%03x reads 0x%08x", unmapped[u], data));
      reg_write(unmapped[u], 32'h0000_0010, AXI_SLVERR, u % 3);
    end
    configure(16, 32, 0);
    check_registers(16, 32, 0, "after unmapped writes");
    check_status("after register writes");

    // every counter moves, then each is cleared alone
    for (int s = 0; s < 8; s++) lines.push_back(fresh(s, s[0]));
    stage(lines);
    foreach (lines[i]) begin
      hint(lines[i]);
      if (i < 4) void'(read(lines[i]));
      else host_write(lines[i]);
    end
    for (int s = 0; s < 4; s++) begin
      void'(read(fresh(s)));
      unhandled(fresh(s));
    end
    void'(be.inject(10'h3FF, 0));
    wait_idle("counter traffic");
    check_counters("counter traffic");
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      reg_write(12'(REG_COUNTERS + 4 * c), 32'(rng64()), AXI_OKAY, c % 3);
      model.clear_one(c);
      read_counters(values);
      void'(model.check_counters(values, $sformatf("after clearing %s", counter_name(c))));
    end
    clear_counters();

    // control reset in mid-traffic, with an access in the first control cycle after it
    configure(40, 60, 10);
    model.loose = 1;
    fork
      traffic(1500, 7, 128, 40, 45, 5, 10, 3);
      begin
        step(500);
        control_reset_then_read(6, REG_CREDIT_FLOOR, data, resp);
        if (resp != AXI_OKAY || data != FLOOR_DEFAULT)
          fail($sformatf("first read after the control reset: 0x%08x, response %0d", data, resp));
        check_registers(FLOOR_DEFAULT, RESUME_DEFAULT, AGE_DEFAULT, "after the control reset");
        step(300);

        // a write in progress is lost, and the next one works
        axi_ready_delay = 40;
        fork
          axi_write(REG_AGE_LIMIT, 32'd77, resp);
          begin
            step(12);
            control_reset(3);
          end
        join
        axi_ready_delay = 0;
        reg_write(REG_AGE_LIMIT, 32'd0);
        reg_expect(REG_AGE_LIMIT, 32'd0, "AGE_LIMIT after a lost write");
      end
    join
    wait_idle("control reset");
    invalidate_pool(7, 128);
    wait_idle("control reset clean-up");
    check_counters("after the control reset");
    clear_counters();
    model.loose = 0;
    lines.delete();
    for (int s = 0; s < 8; s++) lines.push_back(fresh(s));
    stage(lines);
    foreach (lines[i]) void'(read(lines[i]));
    wait_idle("after the control reset");
    expect_exact("after the control reset");
    finish_checks("control reset");
  endtask

  // run 10: a continuous backlog of reads and fills in one slice

  task automatic test_backlog();
    line_t addr;
    longint t0, f0, h0;
    int pairs;
    start(16, 32, 0);
    clear_counters();
    model.loose = 1;
    track_fills = 1;
    for (int j = 0; j < 24; j++) hint(fresh(5));
    wait_idle("backlog staging");
    bret_stall_max = 0;
    t0 = now;
    f0 = fills[5];
    h0 = hits(5);
    for (int c = 0; c < 1500; c++) begin
      step(1);
      if (m2s_q.size() >= 6) continue;
      if (c % 2 == 0 && take_filled(5, 20, addr)) void'(read(addr));
      else hint(fresh(5));
    end
    pairs = int'(fills[5] - f0 < hits(5) - h0 ? fills[5] - f0 : hits(5) - h0);
    $display("NOTE backlog in slice 5: %0d fills and %0d hits in %0d cycles, bret_ready low at most %0d cycles",
             fills[5] - f0, hits(5) - h0, now - t0, bret_stall_max);
    if (bret_stall_max > 16) fail($sformatf("backlog: bret_ready low for %0d cycles, fills starved", bret_stall_max));
    if (fills[5] - f0 < (now - t0) / 8) fail("backlog: fewer than one fill every 8 cycles");
    if (pairs == 0 || real'(now - t0) / pairs > 8.0) fail("backlog: fewer than one fill and hit every 8 cycles");
    wait_idle("backlog");
    while (take_filled(-1, 0, addr)) void'(read(addr));
    finish_checks("backlog");
  endtask

  // run 11: demand reads at one per cycle, then a full demand tag table

  // The table is kept full with its returns held, and the line of one index is let go at
  // a time. The read waiting behind the full table must then be sent on that index.
  task automatic last_free_index();
    line_t addr;
    longint t0, sent;
    be.hold_demand = 1;
    for (int i = 0; i < 129; i++) begin
      void'(read(fresh(i % 8)));
      while (m2s_q.size() > 4) step(1);
    end
    while (demand_in_use < 128) step(1);
    sent = demand_requests;
    step(120);
    if (demand_requests != sent) fail("a demand read was sent with all 128 table indices in use");
    for (int k = 0; k < 128; k++) begin
      if (!model.demand_ids.exists(k)) begin
        fail($sformatf("demand table index %0d not in use with the table full", k));
        continue;
      end
      addr = model.demand_ids[k];
      be.release_line(addr, now);
      t0 = now;
      while (demand_requests == sent && now - t0 < 60) step(1);
      if (demand_requests == sent)
        fail($sformatf("demand table index %0d was freed, and the waiting read was not sent in 60 cycles", k));
      sent = demand_requests;
      void'(read(fresh(k % 8)));
    end
    be.hold_demand = 0;
    be.release_all(now);
    wait_idle("last free index");
  endtask

  task automatic test_demand();
    line_t lines[$];
    longint t0, a0, d0;
    real accept_rate, drs_rate;
    start(16, 32, 0);
    clear_counters();
    for (int i = 0; i < 800; i++) begin
      void'(read(fresh(i % 8)));
      if (i == 0) begin
        while (m2s_first_accept < 0) step(1);
      end
      while (m2s_q.size() > 4) step(1);
      if (i == 150) begin
        t0 = now;
        a0 = m2s_accepts;
        d0 = drs_lines;
      end
    end
    accept_rate = real'(m2s_accepts - a0) / real'(now - t0);
    drs_rate = real'(drs_lines - d0) / real'(now - t0);
    $display("NOTE demand only: %s requests and %s lines per cycle, %0d demand reads in flight at most",
             fixed3(accept_rate), fixed3(drs_rate), demand_in_use_max);
    if (accept_rate < 0.98 || drs_rate < 0.98)
      fail("demand-only reads at one per cycle did not reach one line per cycle");
    wait_idle("demand only");
    check_counters("demand only");

    // a full table: demand reads of slice 0 wait, queued lookups of other slices go on
    be.nbuf = 255;
    be.lat_demand = 400;
    core_reset(20);
    while (be.to_grant > 0 || !core_up) step(1);
    step(2 * SETTLE);
    model.loose = 1;
    demand_in_use_max = 0;
    spec_while_full = 0;
    clear_counters();
    for (int i = 0; i < 132; i++) begin
      void'(read(fresh(0)));
      while (m2s_q.size() > 4) step(1);
    end
    while (demand_in_use < 128) step(1);
    step(8);
    for (int j = 0; j < 6; j++)
      for (int s = 1; s < 8; s++) hint(fresh(s));
    wait_idle("demand table full", 40000);
    $display("NOTE full table: %0d demand reads in flight at most, %0d speculative requests issued while full",
             demand_in_use_max, spec_while_full);
    if (demand_in_use_max != 128) fail($sformatf("demand table peaked at %0d, 128 expected", demand_in_use_max));
    if (spec_while_full == 0) fail("no speculative request was issued while the demand table was full");
    be.lat_demand = 100;
    last_free_index();

    // zero credits: a backend of eight buffers, all of them held
    be.nbuf = 8;
    core_reset(20);
    while (be.to_grant > 0 || !core_up) step(1);
    step(2 * SETTLE);
    clear_counters();
    model.loose = 0;
    configure(4, 8, 0);
    be.hold_demand = 1;
    for (int i = 0; i < 24; i++) void'(read(fresh(i % 8)));
    step(100);
    check_status("no credits left");
    for (int s = 0; s < 8; s++) hint(fresh(s));
    step(3 * SETTLE);
    be.hold_demand = 0;
    be.release_all(now);
    wait_idle("zero credits");
    check_counters("zero credits");
    finish_checks("demand");
  endtask

  // run 12: the sustained workload, its figures and the activity for power

  task automatic test_workload();
    line_t addr;
    line_t slice_lines[8][$];
    longint t0, t1, a0, d0, f0, h0;
    real m2s_rate, drs_rate, pair_cycles;
    int pairs, pick;
    longint hints_sent, slice_window, slice_fills, slice_hits;
    start(16, 32, AGE_DEFAULT);
    clear_counters();
    track_fills = 1;

    // warm-up: every slice holds staged lines
    for (int j = 0; j < 24; j++)
      for (int s = 0; s < 8; s++) hint(fresh(s, j % 4 == 3));
    wait_idle("workload warm-up");

    // a request offered every cycle: hints, hits, demand reads and writes over all slices
    for (int c = 0; c < 1400; c++) begin
      if (c == 200) begin
        t0 = now;
        a0 = m2s_accepts;
      end
      pick = rnd(100);
      if (pick < 40) hint(fresh(c % 8, chance(25)));
      else if (pick < 80 && take_filled(c % 8, 24, addr)) void'(read(addr, 1, chance(20)));
      else if (pick < 92) void'(read(fresh(c % 8), 0, chance(20)));
      else if (pick < 96 && take_filled(-1, 24, addr)) host_write(addr, chance(50));
      else hint(fresh(c % 8));
      step(1);
      while (m2s_q.size() > 1) step(1);
    end
    m2s_rate = real'(m2s_accepts - a0) / real'(now - t0);
    wait_idle("request window");

    // staged lines for the DRS window, then hits every cycle with slices in turn
    while (take_filled(-1, 0, addr)) void'(read(addr));
    wait_idle("DRS window staging");
    for (int j = 0; j < 40; j++)
      for (int s = 0; s < 8; s++) begin
        addr = fresh(s, j % 4 == 1);
        hint(addr);
        slice_lines[s].push_back(addr);
      end
    wait_idle("DRS window staging");
    filled_addr.delete();
    filled_time.delete();
    for (int j = 0; j < 40; j++)
      for (int s = 0; s < 8; s++) begin
        void'(read(slice_lines[s][j], 1, j % 5 == 0));
        if (j == 4 && s == 0) begin
          t1 = now;
          d0 = drs_lines;
        end
        if (j == 36 && s == 0) begin
          drs_rate = real'(drs_lines - d0) / real'(now - t1);
        end
        step(1);
        while (m2s_q.size() > 1) step(1);
      end
    wait_idle("DRS window");

    // one slice kept busy with hits of staged lines and fills of new lines
    // hints are kept a few lookups ahead of the arbiter, so that none waits long enough to age
    for (int j = 0; j < 24; j++) hint(fresh(3));
    wait_idle("slice window staging");
    hints_sent = lookups[3];
    for (int c = 0; c < 1100; c++) begin
      if (c == 150) begin
        t0 = now;
        f0 = fills[3];
        h0 = hits(3);
      end
      if (c == 1050) begin
        t1 = now;
        slice_fills = fills[3] - f0;
        slice_hits = hits(3) - h0;
      end
      if (c % 2 == 0 && take_filled(3, 24, addr)) void'(read(addr));
      else if (hints_sent - lookups[3] < 6) begin
        hint(fresh(3));
        hints_sent++;
      end
      step(1);
      while (m2s_q.size() > 3) step(1);
    end
    pairs = int'(slice_fills < slice_hits ? slice_fills : slice_hits);
    slice_window = t1 - t0;
    pair_cycles = pairs > 0 ? real'(slice_window) / pairs : 1.0e9;
    wait_idle("slice window");
    while (take_filled(-1, 0, addr)) void'(read(addr));
    wait_idle("slice window reads");

    // demand reads alone at one per cycle
    t0 = now;
    a0 = m2s_accepts;
    for (int i = 0; i < 600; i++) begin
      void'(read(fresh(i % 8), 0, i % 3 == 0));
      step(1);
      while (m2s_q.size() > 2) step(1);
    end
    $display("NOTE workload demand-only window: %s requests per cycle, %0d demand reads in flight at most",
             fixed3(real'(m2s_accepts - a0) / real'(now - t0)), demand_in_use_max);
    wait_idle("demand window");

    // steady mix on every slice for the power window
    model.loose = 1;
    fork
      traffic(2000, 8, 512, 40, 45, 5, 10, 2);
      other_port_writes(2000, 8, 512, 50);
    join
    wait_idle("power window");
    invalidate_pool(8, 512);
    finish_checks("workload");

    $display("FIGURE hit_latency_cycles %s", fixed3(real'(model.worst_hit)));
    $display("FIGURE drs_lines_per_cycle %s", fixed3(drs_rate));
    $display("FIGURE m2s_requests_per_cycle %s", fixed3(m2s_rate));
    $display("FIGURE slice_fill_hit_cycles %s", fixed3(pair_cycles));
    $display("NOTE %0d hit latencies measured, %0d fills and %0d hits in the slice window of %0d cycles",
             model.hits_measured, slice_fills, slice_hits, slice_window);
    if (model.hits_measured == 0) fail("workload: no hit latency was measured");
    if (model.worst_hit > 11) note("hit_latency_cycles misses its target of 11");
    if (drs_rate < 1.0) note("drs_lines_per_cycle misses its target of 1.0");
    if (m2s_rate < 1.0) note("m2s_requests_per_cycle misses its target of 1.0");
    if (pair_cycles > 4.0) note("slice_fill_hit_cycles misses its target of 4");
  endtask

  // one of two words, as a string of its own length
  function automatic string either(bit which, string if_set, string if_clear);
    return which ? if_set : if_clear;
  endfunction

  // backend requests for a line sent after a cycle
  function automatic int requests_for(line_t addr, longint after);
    int n = 0;
    foreach (requests_sent[i])
      if (requests_sent[i].addr == addr && requests_sent[i].arrival > after) n++;
    return n;
  endfunction

  function automatic srf_be_request first_request(line_t addr, longint after);
    foreach (requests_sent[i])
      if (requests_sent[i].addr == addr && requests_sent[i].arrival > after) return requests_sent[i];
    return null;
  endfunction

  // M2S requests taken at consecutive edges, as the case needs
  function automatic void expect_back_to_back(srf_m2s_item items[$], string where);
    for (int i = 1; i < items.size(); i++)
      if (items[i].accepted != items[0].accepted + i) begin
        fail($sformatf("%s: bench took request %0d at edge %0d, %0d after the first, %0d planned", where,
                       i, items[i].accepted, items[i].accepted - items[0].accepted, i));
        return;
      end
  endfunction

  function automatic void expect_lookup(line_t addr, longint after, bit sent, string where);
    int n = requests_for(addr, after);
    if (sent && n == 0) fail($sformatf("%s: no lookup sent for line 0x%012x", where, addr));
    if (!sent && n != 0) fail($sformatf("%s: %0d requests sent for line 0x%012x, none expected", where, n, addr));
  endfunction

  // run 13: age limits that set and clear every bit of AGE_LIMIT

  // Slice 0 takes one hint every 16 cycles, so each entry ages at a prescaler tick of its
  // own and is not queued behind the cancels of the others. Its window then closes
  // 16(n+1)+8 cycles after its hint, plus a cycle for each entry of the slice allocated up
  // to 32 cycles before it. The model allows a cancel for every other entry of the slice,
  // which would hide an entry that ages two ticks late, so its bound is narrowed first.
  task automatic spaced_slice(int age_value);
    line_t lines[$];
    longint read_at[$];
    longint demand_before = demand_by_slice[0];
    if (model.occupancy(0) != 0) begin
      fail($sformatf("age limit %0d: slice 0 holds %0d entries before the spaced fill", age_value,
                     model.occupancy(0)));
      return;
    end
    model.entries_lo = 64;

    for (int j = 0; j < 64; j++) begin
      lines.push_back(fresh(0));
      hint(lines[$]);
      step(16);
    end
    foreach (lines[k])
      if (!model.entries.exists(lines[k])) begin
        fail($sformatf("age limit %0d: spaced hint %0d to slice 0 was not allocated", age_value, k));
        return;
      end

    // window ends
    foreach (lines[k]) begin
      srf_entry e = model.entries[lines[k]];
      int ahead = 0;
      for (int j = 0; j < k; j++)
        if (model.entries[lines[j]].alloc > e.alloc - 32) ahead++;
      e.age_hi = e.alloc + 16 * (age_value + 1) + 8 + ahead;
      read_at.push_back(e.age_hi + 1);
    end

    foreach (lines[k]) begin
      wait_until(read_at[k]);
      void'(read(lines[k]));
    end
    wait_idle($sformatf("age limit %0d, spaced slice", age_value));

    foreach (lines[k])
      if (requests_for(lines[k], read_at[k] - 1) == 0)
        fail($sformatf("age limit %0d: entry %0d of slice 0 was read at cycle %0d, after its window, and no demand read was sent",
                       age_value, k, read_at[k]));
    if (demand_by_slice[0] - demand_before != 64)
      fail($sformatf("age limit %0d: %0d demand reads from the spaced slice, 64 expected", age_value,
                     demand_by_slice[0] - demand_before));
    model.entries_lo = 48;
  endtask

  task automatic test_age_limit_max();
    int limits[4] = '{85, 170, 254, 255};
    line_t early[$], late[$], full[$], lines[$];
    longint early_at[$], late_at[$];
    longint last;
    start(16, 32, 0);
    clear_counters();

    foreach (limits[k]) begin
      int age_value = limits[k];
      configure(16, 32, age_value);
      step(2 * SETTLE);
      clear_counters();
      early.delete();
      late.delete();
      full.delete();
      model.entries_lo = 64;

      // at 255 slice 0 is filled as well
      if (age_value == 255)
        for (int j = 0; j < 64; j++) begin
          full.push_back(fresh(0));
          hint(full[$]);
        end

      // The hints are taken on consecutive cycles, so the early lines and the late lines
      // each meet every other phase of the age prescaler. A limit that is one step off
      // then moves some of them across an edge of the window.
      for (int s = age_value == 255 ? 1 : 0; s < 8; s++) begin
        early.push_back(fresh(s, s[0]));
        late.push_back(fresh(s, s[1]));
        hint(early[$]);
        hint(late[$]);
      end
      while (!model.entries.exists(late[$])) step(1);
      early_at.delete();
      late_at.delete();
      foreach (early[i]) early_at.push_back(model.entries[early[i]].age_lo - 4);
      foreach (late[i]) late_at.push_back(model.entries[late[i]].age_hi + 1);
      last = 0;
      foreach (full[j])
        if (model.entries[full[j]].age_hi > last) last = model.entries[full[j]].age_hi;

      // a read before the window opens hits, a read after it closes is a demand read
      foreach (early[i]) begin
        wait_until(early_at[i]);
        void'(read(early[i], 1));
      end
      foreach (late[i]) begin
        wait_until(late_at[i]);
        void'(read(late[i]));
      end

      // every entry of the full slice has aged out, so it takes 64 hints again
      if (full.size() > 0) begin
        wait_until(last + 2 * SETTLE);
        lines.delete();
        lines.push_back(full[0]);
        for (int j = 1; j < 64; j++) lines.push_back(fresh(0));
        foreach (lines[j]) hint(lines[j]);
        hint(fresh(0));
        wait_idle("full slice after the age-out");
        foreach (lines[j]) void'(read(lines[j]));
      end
      wait_idle($sformatf("age limit %0d", age_value));
      if (age_value == 85 || age_value == 170) spaced_slice(age_value);
      model.entries_lo = 48;
      expect_exact($sformatf("age limit %0d", age_value));
      check_counters($sformatf("age limit %0d", age_value));
    end
    configure(16, 32, 0);
    finish_checks("age limits");
  endtask

  // run 14: an entry freed by a cancel or a read takes the next hint

  // Each step is a request sequence taken at consecutive edges in a full slice.
  task automatic full_slice_step(bit [3:0] opcode, line_t target, int hints, int allocating,
                                 int slice, string where);
    srf_m2s_item items[$];
    line_t added[$];
    longint t0 = now;
    items.push_back(request(opcode, target));
    for (int k = 0; k < hints; k++) begin
      added.push_back(fresh(slice));
      items.push_back(request(OP_MEMSPECRD, added[$]));
    end
    wait_idle(where);
    expect_back_to_back(items, where);
    foreach (added[k]) expect_lookup(added[k], t0, k == allocating, $sformatf("%s, hint %0d", where, k + 1));
  endtask

  task automatic fill_slices(int slices[$], output line_t lines[$]);
    lines.delete();
    for (int j = 0; j < 64; j++)
      foreach (slices[i]) begin
        lines.push_back(fresh(slices[i], j % 4 == 3));
        hint(lines[$]);
      end
    wait_idle("full slices staged");
  endtask

  // After a throttle or an age-out has freed every entry, a hint of an old line and
  // 63 new ones allocate, and one more is dropped as full.
  task automatic refill_slices(int slices[$], line_t old[$], string where, output line_t lines[$]);
    longint t0 = now;
    foreach (slices[i]) begin
      foreach (old[j])
        if (slice_of(old[j]) == slices[i]) begin
          lines.push_back(old[j]);
          break;
        end
      for (int j = 1; j < 65; j++) lines.push_back(fresh(slices[i]));
    end
    foreach (lines[j]) begin
      hint(lines[j]);
      while (m2s_q.size() > 4) step(1);
    end
    wait_idle(where);
    foreach (lines[j]) expect_lookup(lines[j], t0, j % 65 != 64, where);
  endtask

  task automatic test_free_at_once();
    line_t lines[$], full[$];
    srf_m2s_item pair[$];
    longint t0, last;
    int slices[$] = '{0, 6};
    start(16, 32, 0);
    clear_counters();

    // an invalidate of a staged line, and a hint of that line in the next cycle
    for (int s = 0; s < 8; s++) lines.push_back(fresh(s, s[1]));
    stage(lines);
    t0 = now;
    foreach (lines[i]) begin
      pair.delete();
      pair.push_back(request(i[0] ? OP_MEMINVNT : OP_MEMINV, lines[i]));
      pair.push_back(request(OP_MEMSPECRD, lines[i]));
      wait_idle("invalidate, then hint");
      expect_back_to_back(pair, "invalidate, then hint");
      expect_lookup(lines[i], t0, 1, "hint in the cycle after an invalidate");
    end
    foreach (lines[i]) void'(read(lines[i], 1));
    wait_idle("reads of lines hinted again");
    expect_exact("invalidate, then hint");
    check_counters("invalidate, then hint");

    // full slices: a cancel or the end of a read frees one entry for the next hint
    model.entries_lo = 64;
    fill_slices(slices, full);
    // the first three lines of each slice, which fill_slices interleaves
    foreach (slices[i]) begin
      full_slice_step(OP_MEMINV, full[i], 2, 0, slices[i], "MemInv in a full slice");
      full_slice_step(OP_MEMINVNT, full[i + 2], 2, 0, slices[i], "MemInvNT in a full slice");
      full_slice_step(OP_MEMRD, full[i + 4], 3, 1, slices[i], "read in a full slice");
    end
    expect_exact("full slices");
    check_counters("full slices");

    // The throttle cancels every staged entry with no read waiting. An outstanding
    // demand read throttles the block when the floor equals the buffers.
    configure(128, 128, 0);
    step(2 * SETTLE);
    be.hold_demand = 1;
    void'(read(fresh(3)));
    step(4 * 64 + 2 * SETTLE);
    be.hold_demand = 0;
    be.release_all(now);
    wait_idle("throttle of full slices");
    configure(16, 32, 0);
    step(2 * SETTLE);
    refill_slices(slices, full, "hints after the throttle", lines);
    invalidate_lines(lines);
    expect_exact("throttle of full slices");
    check_counters("throttle of full slices");

    // every entry of the full slices ages out
    configure(16, 32, 32);
    step(2 * SETTLE);
    fill_slices(slices, full);
    last = 0;
    foreach (full[j])
      if (model.entries[full[j]].age_hi > last) last = model.entries[full[j]].age_hi;
    wait_until(last + 2 * SETTLE);
    configure(16, 32, 0);
    step(2 * SETTLE);
    refill_slices(slices, full, "hints after the age-out", lines);
    invalidate_lines(lines);
    model.entries_lo = 48;
    expect_exact("age-out of full slices");
    finish_checks("free at once");
  endtask

  // run 15: a second return for an entry right after its return

  // The lookup's return is taken at edge e and a second return with the same ID at
  // e + gap, with other data or with bret_miss. The first return may also be a miss.
  task automatic second_return_case(int slice, int gap, bit second_miss, bit first_miss);
    line_t addr = fresh(slice, first_miss);
    srf_be_request first, second;
    longint t0 = now;
    longint at;
    string where = $sformatf("slice %0d, %s, then %s %0d cycles later", slice,
                             either(first_miss, "lookup miss", "line"), either(second_miss, "a miss", "other data"), gap);
    be.hold_spec = 1;
    hint(addr);
    wait_issued(addr);
    first = first_request(addr, t0);
    step(2 * SETTLE);
    be.hold_spec = 0;
    at = now + 2;
    be.release_line(addr, at);
    wait_until(at + gap - 1);
    second = be.inject(first.id, second_miss);
    wait_idle(where);
    if (first.taken < 0 || second.taken - first.taken != gap)
      fail($sformatf("%s: bench took the second return %0d cycles after the first", where,
                     second.taken - first.taken));
    if (requests_for(addr, t0) != 1 + first_miss)
      fail($sformatf("%s: %0d backend requests for the line, %0d expected", where, requests_for(addr, t0),
                     1 + first_miss));
    void'(read(addr, 1));
    wait_idle(where);
  endtask

  // the same for a demand read, whose line must leave on DRS once
  task automatic second_demand_return(int slice, int gap, bit second_miss);
    line_t addr = fresh(slice);
    srf_be_request first, second;
    longint t0 = now;
    longint at;
    string where = $sformatf("demand read of slice %0d, then %s %0d cycles later", slice,
                             either(second_miss, "a miss", "other data"), gap);
    be.hold_demand = 1;
    void'(read(addr));
    while (requests_for(addr, t0) == 0) step(1);
    first = first_request(addr, t0);
    wait_until(first.due);
    be.hold_demand = 0;
    at = now + 2;
    be.release_line(addr, at);
    wait_until(at + gap - 1);
    second = be.inject(first.id, second_miss);
    wait_idle(where);
    if (first.taken < 0 || second.taken - first.taken != gap)
      fail($sformatf("%s: bench took the second return %0d cycles after the first", where,
                     second.taken - first.taken));
  endtask

  task automatic test_second_return();
    start(16, 32, 0);
    clear_counters();
    for (int i = 0; i < 8; i++) second_return_case(i, 1 + i[0], i[1], 0);
    for (int i = 0; i < 4; i++) second_return_case(5 * i[0], 1 + i[1], 0, 1);
    for (int i = 0; i < 4; i++) second_demand_return(3 * i % 8, 1 + i[0], i[1]);
    expect_exact("second returns");
    finish_checks("second returns");
  endtask

  // run 16: demand and promoted requests ahead of queued lookups

  // Lookups of lines A, B and C of one slice are queued, and a read of D (no entry) or
  // of C follows. B waits for the slice's four-cycle spacing after A. The urgent request
  // reaches the arbiter by the read's edge plus the lone demand latency, so once B is
  // sent at or after that edge the urgent request must already have gone.
  int urgent_checked;

  task automatic urgent_behind(int slice, bit promote, int latency);
    line_t a = fresh(slice), b = fresh(slice), c = fresh(slice), d = fresh(slice);
    srf_m2s_item items[$];
    srf_be_request sent_b, sent_urgent;
    longint t0 = now;
    string where = $sformatf("slice %0d, %s", slice, either(promote, "promoted lookup", "demand read"));
    items.push_back(request(OP_MEMSPECRD, a));
    items.push_back(request(OP_MEMSPECRD, b));
    items.push_back(request(OP_MEMSPECRD, c));
    items.push_back(read(promote ? c : d));
    wait_idle(where);
    expect_back_to_back(items, where);
    sent_b = first_request(b, t0);
    sent_urgent = first_request(promote ? c : d, t0);
    if (sent_b == null || sent_urgent == null) begin
      fail($sformatf("%s: a request was not sent", where));
      return;
    end
    if (sent_b.arrival < items[3].accepted + latency) return;
    urgent_checked++;
    if (sent_urgent.arrival > sent_b.arrival)
      fail($sformatf("%s: read taken at %0d, its request sent at %0d after the lookup of B at %0d",
                     where, items[3].accepted, sent_urgent.arrival, sent_b.arrival));
  endtask

  function automatic bit listed(line_t addr, line_t lines[$]);
    foreach (lines[i]) if (lines[i] == addr) return 1;
    return 0;
  endfunction

  // Credits are granted one at a time once every request waits in its slots.
  task automatic grant_each(int count, output srf_be_request order[$]);
    int sent_before, n;
    for (int i = 0; i < count; i++) begin
      sent_before = requests_sent.size();
      be.hold_credits = 0;
      step(1);
      be.hold_credits = 1;
      n = 0;
      while (requests_sent.size() == sent_before && n < 60) begin
        step(1);
        n++;
      end
      if (requests_sent.size() == sent_before) begin
        fail($sformatf("no backend request in 60 cycles after credit %0d", i + 1));
        return;
      end
      order.push_back(requests_sent[$]);
      step(4);
    end
  endtask

  task automatic test_urgent_order();
    line_t addr, urgent[$];
    srf_m2s_item it;
    srf_be_request order[$];
    int latency[8];
    string ops;
    be.nbuf = 255;
    start(16, 32, 0);
    clear_counters();

    // credits to spare
    for (int s = 0; s < 8; s++) begin
      addr = fresh(s);
      it = read(addr);
      wait_idle("lone demand read");
      latency[s] = int'(first_request(addr, it.accepted).arrival - it.accepted);
    end
    urgent_checked = 0;
    for (int s = 0; s < 8; s++) begin
      urgent_behind((s + 4) % 8, 0, latency[(s + 4) % 8]);
      urgent_behind((s + 4) % 8, 1, latency[(s + 4) % 8]);
    end
    if (urgent_checked == 0) fail("no lookup of B was sent after the read could reach the arbiter");
    $display("NOTE lone demand reads sent %0d cycles after the read, order checked in %0d of 16 cases",
             latency[4], urgent_checked);
    expect_exact("urgent order with credits");
    check_counters("urgent order with credits");

    // No credits and a floor of 0: slices 0 to 3 each queue two lookups and a demand read
    configure(0, 0, 0);
    be.hold_credits = 1;
    core_reset(20);
    while (!core_up) step(1);
    step(2 * SETTLE);
    clear_counters();
    for (int s = 0; s < 4; s++) begin
      hint(fresh(s));
      hint(fresh(s));
      urgent.push_back(fresh(s));
      void'(read(urgent[$]));
    end
    step(4 * SETTLE);
    grant_each(12, order);
    for (int i = 0; i < order.size(); i++) begin
      ops = {ops, $sformatf(" %0d", order[i].op)};
      if (i < 4 && (order[i].op != BE_DEMAND || !listed(order[i].addr, urgent)))
        fail($sformatf("scarce credits: request %0d is op %0d for line 0x%012x, a demand read expected",
                       i + 1, order[i].op, order[i].addr));
    end
    $display("NOTE scarce credits, demand reads queued: ops%s", ops);

    // the same with three lookups in each slice and a read that promotes the third
    urgent.delete();
    order.delete();
    ops = "";
    if (be.fe_credits != 0) fail($sformatf("bench: %0d credits left before the promotions", be.fe_credits));
    for (int s = 0; s < 4; s++) begin
      hint(fresh(s));
      hint(fresh(s));
      urgent.push_back(fresh(s));
      hint(urgent[$]);
      void'(read(urgent[$]));
    end
    step(4 * SETTLE);
    grant_each(12, order);
    for (int i = 0; i < order.size(); i++) begin
      ops = {ops, $sformatf(" %0d", listed(order[i].addr, urgent))};
      if (i < 4 && !listed(order[i].addr, urgent))
        fail($sformatf("scarce credits: request %0d is for line 0x%012x, a promoted lookup expected",
                       i + 1, order[i].addr));
    end
    $display("NOTE scarce credits, promoted lookups (1) among queued ones (0):%s", ops);
    be.hold_credits = 0;
    while (be.to_grant > 0) step(1);
    wait_idle("scarce credits");
    expect_exact("scarce credits");
    configure(16, 32, 0);
    finish_checks("urgent order");
  endtask

  // run selection

  task automatic run_test(string name);
    case (name)
      "mixed":       test_mixed();
      "hits":        test_hits();
      "throttle":    test_throttle();
      "aging":       test_aging();
      "invalidate":  test_invalidate();
      "cancel":      test_cancel();
      "stride":      test_stride();
      "core_reset":  test_core_reset();
      "ctl_reset":   test_ctl_reset();
      "backlog":     test_backlog();
      "demand":      test_demand();
      "workload":    test_workload();
      "age_limit_max": test_age_limit_max();
      "free_at_once": test_free_at_once();
      "second_return": test_second_return();
      "urgent_order": test_urgent_order();
      default:       fail($sformatf("no test named %s", name));
    endcase
  endtask

  // A second test follows after a control reset and a core reset, with a new
  // backend and model, so that it starts as from power-up.
  task automatic restart();
    axi_ready_delay = 0;
    control_reset(4);
    mem = new;
    be = new(mem);
    model = new(mem);
    clear_statistics();
    core_reset(20);
  endtask

  initial begin
    string next_name;
    if (!$value$plusargs("test=%s", test_name)) test_name = "mixed";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%d", trace_slice)) trace_slice = -1;
    rng_seed(seed);
    $display("NOTE run %s, seed %0d", test_name, seed);
    run_test(test_name);
    if ($value$plusargs("then=%s", next_name)) begin
      $display("NOTE cycle %0d: %s ends with %0d errors, %s follows", now, test_name, errors, next_name);
      restart();
      test_name = {test_name, " then ", next_name};
      run_test(next_name);
    end
    finish_run();
  end

endmodule
