// Backend model: request buffers, credits and returns
`timescale 1ns/1ps

package srf_backend_pkg;
  import srf_tb_pkg::*;

  class srf_be_request;
    bit [1:0]   op;
    bit [9:0]   id;
    line_t      addr;
    bit         miss;
    bit [511:0] data;
    int unsigned version;
    longint     arrival;
    longint     due;
    longint     offered;
    longint     taken = -1;
    bit         held;
    bit         bogus;
  endclass

  class srf_backend;
    // latencies in core cycles, from the request edge to the earliest return offer
    int lat_lookup   = 24;
    int lat_prefetch = 80;
    int lat_demand   = 100;
    int jitter       = 0;
    int nbuf         = 128;

    int ret_gap_pct    = 0;
    int credit_gap_pct = 0;
    bit shuffle        = 0;
    bit hold_spec      = 0;
    bit hold_demand    = 0;
    bit hold_credits   = 0;

    srf_memory mem;

    srf_be_request buffer[$];
    srf_be_request injected[$];
    int  fe_credits;
    int  to_grant;
    bit  granting;
    int  in_buffers_max;
    longint requests;
    longint lines_returned;
    longint first_pulse;

    function new(srf_memory mem);
      this.mem = mem;
      reset();
    endfunction

    // the backend is reset with the core domain
    function void reset();
      buffer.delete();
      injected.delete();
      fe_credits  = 0;
      to_grant    = nbuf;
      granting    = 0;
      first_pulse = -1;
    endfunction

    // the first pulse is sampled at R+6
    function void start();
      to_grant = nbuf;
      granting = 1;
    endfunction

    function bit credit_pulse();
      if (!granting || hold_credits || to_grant == 0) return 0;
      if (credit_gap_pct > 0 && chance(credit_gap_pct)) return 0;
      to_grant--;
      return 1;
    endfunction

    function void credit_sampled(longint now);
      if (first_pulse < 0) first_pulse = now;
      fe_credits++;
    endfunction

    function int latency(bit [1:0] op);
      case (op)
        BE_LOOKUP:   return lat_lookup;
        BE_PREFETCH: return lat_prefetch;
        default:     return lat_demand;
      endcase
    endfunction

    // request taken at an edge where breq_valid is high
    function srf_be_request take(bit [1:0] op, bit [9:0] id, line_t addr, longint now);
      srf_be_request r = new;
      if (fe_credits == 0)
        fail($sformatf("backend request (op %0d, ID 0x%03x) sent without a credit", op, id));
      else
        fe_credits--;
      if (buffer.size() >= nbuf)
        fail($sformatf("backend request (op %0d, ID 0x%03x) with all %0d buffers in use", op, id, nbuf));
      r.op       = op;
      r.id       = id;
      r.addr     = addr;
      r.arrival  = now;
      r.due      = now + latency(op) + rnd(jitter + 1);
      r.held     = op == BE_DEMAND ? hold_demand : hold_spec;
      r.miss     = op == BE_LOOKUP && addr[MISS_BIT];
      r.version  = mem.current(addr);
      r.data     = r.miss ? junk_line() : line_data(addr, r.version);
      buffer.push_back(r);
      requests++;
      if (buffer.size() > in_buffers_max) in_buffers_max = buffer.size();
      return r;
    endfunction

    // returns for IDs that have no request, to test that they are dropped
    function srf_be_request inject(bit [9:0] id, bit miss);
      srf_be_request r = new;
      r.id    = id;
      r.op    = id[9] ? BE_DEMAND : BE_LOOKUP;
      r.miss  = miss;
      r.data  = junk_line();
      r.bogus = 1;
      injected.push_back(r);
      return r;
    endfunction

    function void release_line(line_t addr, longint at);
      foreach (buffer[i])
        if (buffer[i].addr == addr && buffer[i].held) begin
          buffer[i].held = 0;
          if (buffer[i].due < at) buffer[i].due = at;
        end
    endfunction

    function void release_all(longint at);
      foreach (buffer[i])
        if (buffer[i].held) begin
          buffer[i].held = 0;
          if (buffer[i].due < at) buffer[i].due = at;
        end
    endfunction

    function int waiting_for(line_t addr);
      int n = 0;
      foreach (buffer[i]) if (buffer[i].addr == addr) n++;
      return n;
    endfunction

    // next return to offer on bret, removed from the buffers when offered
    function srf_be_request next_return(longint now);
      int pick = -1;
      int ready_count = 0;
      srf_be_request r;
      if (injected.size() > 0) begin
        r = injected.pop_front();
        r.offered = now;
        return r;
      end
      if (ret_gap_pct > 0 && chance(ret_gap_pct)) return null;
      foreach (buffer[i])
        if (!buffer[i].held && buffer[i].due <= now) begin
          ready_count++;
          if (pick < 0) pick = i;
          else if (shuffle) begin
            if (rnd(ready_count) == 0) pick = i;
          end
          else if (buffer[i].due < buffer[pick].due) pick = i;
        end
      if (pick < 0) return null;
      r = buffer[pick];
      buffer.delete(pick);
      r.offered = now;
      return r;
    endfunction

    // the buffer is freed and its credit goes back
    function void returned(srf_be_request r);
      if (!r.bogus) begin
        to_grant++;
        lines_returned++;
      end
    endfunction

    function bit idle();
      return buffer.size() == 0 && injected.size() == 0;
    endfunction
  endclass

endpackage
