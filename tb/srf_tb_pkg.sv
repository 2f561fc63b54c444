// Common bench definitions: encodings, register map, line contents, reporting
`timescale 1ns/1ps

package srf_tb_pkg;

  typedef bit [45:0] line_t;

  // M2S opcodes
  localparam bit [3:0] OP_MEMINV    = 4'b0000;
  localparam bit [3:0] OP_MEMRD     = 4'b0001;
  localparam bit [3:0] OP_MEMRDDATA = 4'b0010;
  localparam bit [3:0] OP_MEMSPECRD = 4'b1000;
  localparam bit [3:0] OP_MEMINVNT  = 4'b1001;

  // backend request op
  localparam bit [1:0] BE_LOOKUP   = 2'd0;
  localparam bit [1:0] BE_PREFETCH = 2'd1;
  localparam bit [1:0] BE_DEMAND   = 2'd2;

  // registers
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_CREDIT_FLOOR  = 12'h008;
  localparam bit [11:0] REG_CREDIT_RESUME = 12'h00C;
  localparam bit [11:0] REG_AGE_LIMIT     = 12'h010;
  localparam bit [11:0] REG_STATUS        = 12'h014;
  localparam bit [11:0] REG_COUNTERS      = 12'h100;

  localparam bit [31:0] ID_VALUE = 32'h5352_4601;
  localparam int FLOOR_DEFAULT  = 16;
  localparam int RESUME_DEFAULT = 32;
  localparam int AGE_DEFAULT    = 64;

  // counters, in address order from REG_COUNTERS
  localparam int C_HINT_ALLOC         = 0;
  localparam int C_HINT_DROP_DUP      = 1;
  localparam int C_HINT_DROP_FULL     = 2;
  localparam int C_HINT_DROP_THROTTLE = 3;
  localparam int C_READ_STAGED        = 4;
  localparam int C_READ_INFLIGHT      = 5;
  localparam int C_READ_DEMAND        = 6;
  localparam int C_INVALIDATE         = 7;
  localparam int C_AGE_CANCEL         = 8;
  localparam int C_THROTTLE_CANCEL    = 9;
  localparam int C_OPCODE_DROP        = 10;
  localparam int C_RETURN_DROP        = 11;
  localparam int C_DRS_LINES          = 12;
  localparam int NUM_COUNTERS         = 13;

  localparam int AXI_OKAY   = 0;
  localparam int AXI_SLVERR = 2;

  function automatic string counter_name(int index);
    case (index)
      C_HINT_ALLOC:         return "HINT_ALLOC";
      C_HINT_DROP_DUP:      return "HINT_DROP_DUP";
      C_HINT_DROP_FULL:     return "HINT_DROP_FULL";
      C_HINT_DROP_THROTTLE: return "HINT_DROP_THROTTLE";
      C_READ_STAGED:        return "READ_STAGED";
      C_READ_INFLIGHT:      return "READ_INFLIGHT";
      C_READ_DEMAND:        return "READ_DEMAND";
      C_INVALIDATE:         return "INVALIDATE";
      C_AGE_CANCEL:         return "AGE_CANCEL";
      C_THROTTLE_CANCEL:    return "THROTTLE_CANCEL";
      C_OPCODE_DROP:        return "OPCODE_DROP";
      C_RETURN_DROP:        return "RETURN_DROP";
      C_DRS_LINES:          return "DRS_LINES";
      default:              return "?";
    endcase
  endfunction

  // run state shared by the bench classes
  longint cycle;
  int     errors;
  int     max_errors = 20;

  function automatic void fail(string msg);
    errors++;
    if (errors <= max_errors)
      $display("ERROR cycle %0d: %s", cycle, msg);
  endfunction

  function automatic void note(string msg);
    $display("NOTE cycle %0d: %s", cycle, msg);
  endfunction

  // xorshift64*, so that both simulators draw the same sequence
  longint unsigned rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void rng_seed(int unsigned seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0) rng_state = 1;
  endfunction

  function automatic longint unsigned rng64();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return rng_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int unsigned rnd(int unsigned n);
    if (n <= 1) return 0;
    return int'((rng64() >> 16) % 64'(n));
  endfunction

  function automatic bit chance(int pct);
    return rnd(100) < pct;
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] z);
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // content of a line at a version
  function automatic bit [511:0] line_data(line_t addr, int unsigned version);
    bit [511:0] data;
    for (int i = 0; i < 8; i++)
      data[64*i +: 64] = mix64((64'(addr) * 64'h9E37_79B9_7F4A_7C15)
                               ^ (64'(version) << 20) ^ (64'(i) << 56) ^ 64'(i));
    return data;
  endfunction

  function automatic bit [511:0] junk_line();
    bit [511:0] data;
    for (int i = 0; i < 8; i++) data[64*i +: 64] = rng64();
    return data;
  endfunction

  function automatic bit [79:0] m2s_encode(bit [3:0] opcode, bit [15:0] tag, line_t addr);
    bit [127:0] noise;
    bit [79:0] req;
    noise = {rng64(), rng64()};
    req = noise[79:0];
    req[3:0]   = opcode;
    req[26:11] = tag;
    req[72:27] = addr;
    return req;
  endfunction

  function automatic bit is_read(bit [3:0] opcode);
    return opcode == OP_MEMRD || opcode == OP_MEMRDDATA;
  endfunction

  function automatic bit is_inv(bit [3:0] opcode);
    return opcode == OP_MEMINV || opcode == OP_MEMINVNT;
  endfunction

  function automatic int slice_of(line_t addr);
    return int'(addr[2:0]);
  endfunction

  // line address with a chosen slice, lookup outcome and index
  localparam int MISS_BIT = 9;

  function automatic line_t make_line(int slice, bit miss, int index, int region);
    line_t addr;
    addr = '0;
    addr[2:0]   = 3'(slice);
    addr[8:3]   = 6'(index);
    addr[MISS_BIT] = miss;
    addr[21:10] = 12'(index >> 6);
    addr[45:22] = 24'(region) ^ 24'h5A_0000;
    return addr;
  endfunction

  class srf_m2s_item;
    bit [3:0]    opcode;
    bit [15:0]   tag;
    line_t       addr;
    bit [79:0]   req;
    int unsigned written;   // version that an invalidate commits
    bit          measure;
    longint      accepted = -1;
  endclass

  class srf_axi_op;
    bit          write;
    bit [11:0]   addr;
    bit [31:0]   data;
    int          order;        // 0 address and data together, 1 address first, 2 data first
    int          delay;        // ctl_clk cycles that bready or rready waits after valid
    bit          at_release;   // issued at the edge that ends a control reset
    bit          done;
    int          resp = -1;
    bit [31:0]   rdata;
    bit          addr_done;
    bit          data_done;
    int          edges;
    bit          held;
    bit [31:0]   held_data;
  endclass

  // line contents and write ordering, as the backend holds them
  class srf_memory;
    int unsigned version[line_t];
    int unsigned committed[line_t];

    function int unsigned current(line_t addr);
      return version.exists(addr) ? version[addr] : 0;
    endfunction

    function int unsigned floor_version(line_t addr);
      return committed.exists(addr) ? committed[addr] : 0;
    endfunction

    // a host write is ordered by the backend before its MemInv is sent
    function int unsigned write(line_t addr);
      version[addr] = current(addr) + 1;
      return version[addr];
    endfunction

    // the write completes once the MemInv is accepted
    function void commit(line_t addr, int unsigned written);
      if (written > floor_version(addr)) committed[addr] = written;
    endfunction

    function bit holds(line_t addr, bit [511:0] data, int unsigned lo, int unsigned hi,
                         output int unsigned found);
      for (int unsigned v = lo; v <= hi; v++)
        if (line_data(addr, v) == data) begin
          found = v;
          return 1;
        end
      found = 0;
      for (int unsigned v = 0; v < lo; v++)
        if (line_data(addr, v) == data) found = v;
      return 0;
    endfunction
  endclass

endpackage
