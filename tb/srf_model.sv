// Reference model: entries by line, reads in flight, expected counters
`timescale 1ns/1ps

package srf_model_pkg;
  import srf_tb_pkg::*;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // Cycles allowed for a request, a return or a register value to reach the
  // slice. Two events closer than this are taken as unordered.
  localparam int SETTLE = 16;

  typedef enum int {
    K_STAGED, K_INFLIGHT, K_DEMAND, K_HIT, K_ANY, K_WAIT_HIT, K_WAIT_ANY
  } kind_t;

  typedef class srf_entry;

  class srf_read;
    bit [15:0]   tag;
    line_t       addr;
    int unsigned lo_version;
    longint      accepted;
    kind_t       kind;
    bit          measure;
    srf_entry    entry;
  endclass

  class srf_entry;
    line_t   addr;
    bit      sure = 1;         // state below is known
    longint  alloc;
    bit      lookup_allowed;
    int      id = -1;
    bit      spec_out;
    bit      miss_seen;
    longint  fill = -1;
    longint  last_hint;
    // liveness (matching) and existence end inside [lo, hi]
    longint  live_lo = NEVER, live_hi = NEVER;
    longint  free_lo = NEVER, free_hi = NEVER;
    longint  age_lo = NEVER, age_hi = NEVER;
    bit      age_done;
    longint  killed = NEVER;   // cancelled or freed, not by aging
    bit      dead;             // unsure entry known not to match
    bit      bounded;          // cancel and drop counts of this allocation allowed for
    int      drop_return;      // 0 no, 1 sure, 2 maybe: next return is discarded
    longint  cancel_at = NEVER;
    // the slot is held through slot_held and free from slot_free on
    longint  slot_held = -1;
    longint  slot_free = NEVER;
    srf_read waiting[$];

    function int live_at(longint t);
      if (!sure) return dead ? 0 : 2;
      if (t > live_hi) return 0;
      if (t >= live_lo) return 2;
      return 1;
    endfunction

    function int exists_at(longint t);
      if (!sure) return 2;
      if (t > free_hi) return 0;
      if (t >= free_lo) return 2;
      return 1;
    endfunction

    function void kill_live(longint lo, longint hi);
      if (lo < live_lo) live_lo = lo;
      if (hi < live_hi) live_hi = hi;
      if (live_lo > live_hi) live_lo = live_hi;
    endfunction

    function void kill_exist(longint lo, longint hi);
      if (lo < free_lo) free_lo = lo;
      if (hi < free_hi) free_hi = hi;
      if (free_lo > free_hi) free_lo = free_hi;
      kill_live(lo, hi);
    endfunction

    function bit sure_waiting();
      foreach (waiting[i])
        if (waiting[i].kind inside {K_STAGED, K_INFLIGHT, K_HIT, K_WAIT_HIT}) return 1;
      return 0;
    endfunction
  endclass

  class srf_model;
    srf_memory mem;

    srf_read  reads[bit [15:0]];
    srf_entry entries[line_t];
    srf_entry spec_ids[int];
    line_t    demand_ids[int];
    int       demand_possible[line_t];
    int       demand_issued[line_t];
    int       demand_needed[line_t];

    // expected counter ranges since the last clear
    longint lo[NUM_COUNTERS];
    longint hi[NUM_COUNTERS];
    longint hints, read_count;

    bit loose;
    longint last_spec[8] = '{default: -100};
    longint last_return[8] = '{default: -100};
    bit lo_frozen;
    bit sums_valid = 1;
    int thr_changes;
    int entries_lo = 48, entries_hi = 64;
    int floor_now = FLOOR_DEFAULT, resume_now = RESUME_DEFAULT, age_now = AGE_DEFAULT;
    longint age_changed = -1000;
    bit thr = 1;
    longint thr_changed = -1000;
    int free_credits;

    // recent hints whose outcome followed from the throttle
    srf_entry recent_entry[$];
    line_t    recent_addr[$];
    longint   recent_time[$];
    int       recent_outcome[$];

    // hit latency
    longint last_ready_low = -1;
    bit     hit_limit_check;
    int     hit_limit = 11;
    int     worst_hit;
    int     hits_measured;
    int     lat_hist[int];

    function new(srf_memory mem);
      this.mem = mem;
      clear_counters();
    endfunction

    function void clear_counters();
      foreach (lo[i]) begin
        lo[i] = 0;
        hi[i] = 0;
      end
      hints = 0;
      read_count = 0;
      lo_frozen = 0;
      sums_valid = 1;
    endfunction

    // a reset of either domain: only upper bounds are known until the next clear or rebase
    function void counters_lost();
      clear_counters();
      lo_frozen = 1;
      sums_valid = 0;
    endfunction

    function void clear_one(int c);
      lo[c] = 0;
      hi[c] = 0;
      sums_valid = 0;
    endfunction

    function void sure_count(int c);
      if (!lo_frozen) lo[c]++;
      hi[c]++;
    endfunction

    function void maybe_count(int c);
      hi[c]++;
    endfunction

    // outcomes that the interface leaves open, once the block has shown its choice
    function void move_count(int from, int to, int n);
      if (n <= 0) return;
      lo[from] -= n;
      hi[from] -= n;
      lo[to] += n;
      hi[to] += n;
    endfunction

    // counters

    function void rebase(bit [31:0] values[NUM_COUNTERS]);
      foreach (lo[i]) begin
        lo[i] = values[i];
        hi[i] = values[i];
      end
      hints = values[C_HINT_ALLOC] + values[C_HINT_DROP_DUP] + values[C_HINT_DROP_FULL]
            + values[C_HINT_DROP_THROTTLE];
      read_count = values[C_READ_STAGED] + values[C_READ_INFLIGHT] + values[C_READ_DEMAND];
      lo_frozen = 0;
      sums_valid = 1;
    endfunction

    function int check_counters(bit [31:0] values[NUM_COUNTERS], string where);
      int bad = 0;
      longint sum;
      foreach (values[i])
        if (values[i] < lo[i] || values[i] > hi[i]) begin
          if (lo[i] == hi[i])
            fail($sformatf("%s: %s is %0d, expected %0d", where, counter_name(i), values[i], lo[i]));
          else
            fail($sformatf("%s: %s is %0d, expected %0d to %0d", where, counter_name(i),
                           values[i], lo[i], hi[i]));
          bad++;
        end
      if (!sums_valid) return bad;
      sum = values[C_HINT_ALLOC] + values[C_HINT_DROP_DUP] + values[C_HINT_DROP_FULL]
          + values[C_HINT_DROP_THROTTLE];
      if (sum != hints) begin
        fail($sformatf("%s: hint counters add up to %0d, %0d hints were accepted", where, sum, hints));
        bad++;
      end
      sum = values[C_READ_STAGED] + values[C_READ_INFLIGHT] + values[C_READ_DEMAND];
      if (sum != read_count) begin
        fail($sformatf("%s: read counters add up to %0d, %0d reads were accepted", where, sum,
                       read_count));
        bad++;
      end
      return bad;
    endfunction

    function bit exact();
      if (lo_frozen || !sums_valid) return 0;
      foreach (lo[i]) if (lo[i] != hi[i]) return 0;
      return 1;
    endfunction

    // registers as they reach the core

    // a floor or resume change acts through the throttle state that tick() follows
    function void set_register(bit [11:0] addr, bit [31:0] data, longint now);
      case (addr)
        REG_CREDIT_FLOOR:  floor_now  = data[7:0];
        REG_CREDIT_RESUME: resume_now = data[7:0];
        REG_AGE_LIMIT:     set_age(data[7:0], now);
        default: ;
      endcase
    endfunction

    function void control_reset(longint now);
      floor_now = FLOOR_DEFAULT;
      resume_now = RESUME_DEFAULT;
      set_age(AGE_DEFAULT, now);
    endfunction

    // an entry whose state is no longer known may still be cancelled once and drop one return
    function void make_unsure(srf_entry e);
      e.sure = 0;
      if (e.bounded) return;
      e.bounded = 1;
      maybe_count(C_AGE_CANCEL);
      maybe_count(C_THROTTLE_CANCEL);
      maybe_count(C_RETURN_DROP);
    endfunction

    function void set_age(int limit, longint now);
      foreach (entries[a]) begin
        srf_entry e = entries[a];
        if (!e.sure || e.age_done) continue;
        if (limit != 0) begin
          longint lo_t = e.alloc + 16 * limit - 2;
          longint hi_t = e.alloc + 16 * (limit + 1) + 8 + age_slack(e.addr);
          if (lo_t < now + SETTLE && limit != age_now) lo_t = now;
          age_changed = now;
          if (e.age_lo < lo_t) lo_t = e.age_lo;
          if (e.age_hi != NEVER && e.age_hi > hi_t) hi_t = e.age_hi;
          e.age_lo = lo_t;
          e.age_hi = hi_t;
        end
        else if (e.age_lo != NEVER) begin
          // entries that may already have aged stay unknown
          if (e.age_hi > now + SETTLE) e.age_hi = NEVER;
        end
      end
      age_now = limit;
    endfunction

    function int age_slack(line_t addr);
      return 8 + occupancy(slice_of(addr));
    endfunction

    // throttle, from the backend's count of free credits

    function void tick(longint now, int credits);
      bit next;
      free_credits = credits;
      next = thr;
      if (credits < floor_now) next = 1;
      else if (credits >= resume_now) next = 0;
      if (next != thr) begin
        thr = next;
        thr_changed = now;
        thr_changes++;
        throttle_changed(now);
      end
      if (now % 16 == 0) sweep(now);
    endfunction

    function int thr_at(longint t);
      if (loose) return 2;
      if (t - thr_changed <= SETTLE) return 2;
      return thr;
    endfunction

    function void throttle_changed(longint now);
      for (int i = recent_time.size() - 1; i >= 0; i--) begin
        if (now - recent_time[i] > SETTLE) break;
        if (recent_outcome[i] < 0) continue;
        lo[recent_outcome[i]]--;
        maybe_count(C_HINT_ALLOC);
        maybe_count(C_HINT_DROP_THROTTLE);
        if (recent_entry[i] != null) make_unsure(recent_entry[i]);
        else begin
          srf_entry e = find(recent_addr[i], now);
          if (e == null) begin
            e = new_entry(recent_addr[i], recent_time[i], 0);
          end
          make_unsure(e);
          e.lookup_allowed = 1;
        end
        recent_outcome[i] = -1;
      end
      if (!thr) return;
      foreach (entries[a]) begin
        srf_entry e = entries[a];
        if (!e.sure) continue;
        if (e.live_at(now) == 0) continue;
        if (loose) begin
          if (e.fill >= 0 && e.waiting.size() == 0) maybe_count(C_THROTTLE_CANCEL);
          make_unsure(e);
          continue;
        end
        if (e.fill >= 0 && e.waiting.size() == 0) begin
          if (now - e.fill > SETTLE && e.live_at(now) == 1 && !loose) begin
            sure_count(C_THROTTLE_CANCEL);
            e.kill_exist(now - SETTLE, now + SETTLE);
            e.killed = now;
          end
          else begin
            maybe_count(C_THROTTLE_CANCEL);
            make_unsure(e);
          end
        end
        else if (e.fill < 0 && !e.spec_out && !e.miss_seen && e.waiting.size() == 0) begin
          // a queued request is withdrawn and its entry freed
          e.kill_exist(now - SETTLE, now + SETTLE);
          e.killed = now;
        end
        else if (e.waiting.size() > 0 && !e.sure_waiting()) begin
          make_unsure(e);
          maybe_count(C_THROTTLE_CANCEL);
        end
      end
    endfunction

    // entries

    function srf_entry find(line_t addr, longint now);
      srf_entry e;
      if (!entries.exists(addr)) return null;
      e = entries[addr];
      age_entry(e, now);
      if (e.sure && now > e.free_hi && !e.spec_out && e.waiting.size() == 0) begin
        finish_aging(e, now);
        entries.delete(addr);
        return null;
      end
      return e;
    endfunction

    function srf_entry new_entry(line_t addr, longint now, bit sure);
      srf_entry e = new;
      e.addr = addr;
      e.sure = sure;
      e.alloc = now;
      e.last_hint = now;
      e.lookup_allowed = 1;
      if (age_now != 0) begin
        e.age_lo = now + 16 * age_now - 2;
        e.age_hi = now + 16 * (age_now + 1) + 8 + age_slack(addr);
        if (now - age_changed <= SETTLE) e.age_lo = now;
      end
      entries[addr] = e;
      if (!sure) make_unsure(e);
      return e;
    endfunction

    function int occupancy(int slice);
      int n = 0;
      foreach (entries[a]) if (slice_of(a) == slice) n++;
      return n;
    endfunction

    // whether the entry still takes a slot from a hint at t
    function int holds_slot(srf_entry e, longint t);
      if (!e.sure) return 2;
      if (t >= e.slot_free) return 0;
      if (t <= e.slot_held) return 1;
      return exists(e, t);
    endfunction

    // No fill, read or stalled DRS port that can delay a read of the slice accepted now
    function bit slice_quiet(int slice, srf_read self, longint now);
      if (loose || now - last_ready_low <= SETTLE || now - last_return[slice] <= SETTLE) return 0;
      foreach (reads[t])
        if (reads[t] != self && slice_of(reads[t].addr) == slice && reads[t].kind != K_DEMAND) return 0;
      foreach (entries[a])
        if (slice_of(a) == slice && (entries[a].spec_out || !entries[a].sure)) return 0;
      return 1;
    endfunction

    // live after aging is taken into account
    function int live(srf_entry e, longint t);
      int l = e.live_at(t);
      if (l == 0 || !e.sure) return l;
      if (loose) return 2;
      if (t > e.age_hi) return 0;
      if (t >= e.age_lo) return 2;
      return l;
    endfunction

    function int exists(srf_entry e, longint t);
      int x = e.exists_at(t);
      if (x == 0 || !e.sure) return x;
      if (loose) return 2;
      // an aged entry with nothing in flight is freed at once
      if (t >= e.age_lo && !e.spec_out && e.waiting.size() == 0) return 2;
      return x;
    endfunction

    function void finish_aging(srf_entry e, longint now);
      if (e.age_done || e.age_lo == NEVER || !e.sure) return;
      if (e.killed < e.age_lo) begin
        e.age_done = 1;
        return;
      end
      if (now <= e.age_hi && e.killed == NEVER) return;
      e.age_done = 1;
      if (e.killed > e.age_hi) sure_count(C_AGE_CANCEL);
      else maybe_count(C_AGE_CANCEL);
    endfunction

    // an aged entry is cancelled: staged ones are freed, outstanding ones drop their return
    function void age_entry(srf_entry e, longint now);
      if (!e.sure || e.age_done || e.age_lo == NEVER || now <= e.age_hi) return;
      finish_aging(e, now);
      if (e.killed == NEVER) begin
        e.kill_live(e.age_lo, e.age_hi);
        if (e.cancel_at == NEVER) e.cancel_at = e.age_hi - SETTLE;
        // a queued request is still issued, and its return is dropped
        if (e.waiting.size() == 0) begin
          if (e.spec_out || e.miss_seen || e.lookup_allowed) e.drop_return = 1;
          else e.kill_exist(e.age_lo, e.age_hi);
        end
      end
    endfunction

    function void sweep(longint now);
      line_t gone[$];
      foreach (entries[a]) begin
        srf_entry e = entries[a];
        if (!e.sure) continue;
        age_entry(e, now);
        if (now > e.free_hi && !e.spec_out && e.waiting.size() == 0) begin
          finish_aging(e, now);
          gone.push_back(a);
        end
      end
      foreach (gone[i]) entries.delete(gone[i]);
    endfunction

    // entries that can no longer match and have nothing in flight are freed at a quiet point
    function void quiet(longint now);
      line_t gone[$];
      sweep(now);
      foreach (entries[a]) begin
        srf_entry e = entries[a];
        if (e.spec_out || e.waiting.size() > 0) continue;
        if (live(e, now) == 0 && !thr) begin
          finish_aging(e, now);
          if (!e.sure || e.age_done || e.age_lo == NEVER) gone.push_back(a);
        end
      end
      foreach (gone[i]) entries.delete(gone[i]);
      recent_time.delete();
      recent_entry.delete();
      recent_addr.delete();
      recent_outcome.delete();
    endfunction

    // entries that are already free do not count, even before a sweep removes them
    function bit slice_full_state(int slice, longint now, output int state);
      int held = 0, maybe = 0;
      foreach (entries[a])
        if (slice_of(a) == slice)
          case (holds_slot(entries[a], now))
            1: held++;
            2: maybe++;
            default: ;
          endcase
      if (loose) state = 2;
      else if (held + maybe + 1 <= entries_lo) state = 0;
      else if (held >= entries_hi) state = 1;
      else state = 2;
      return 1;
    endfunction

    // M2S requests at their handshake edge

    function void hint(line_t addr, longint now);
      srf_entry e = find(addr, now);
      int t, full, x;
      hints++;
      if (e != null) begin
        x = exists(e, now);
        if (x == 1) begin
          sure_count(C_HINT_DROP_DUP);
          return;
        end
        if (x == 2) begin
          maybe_count(C_HINT_DROP_DUP);
          maybe_count(C_HINT_ALLOC);
          maybe_count(C_HINT_DROP_FULL);
          maybe_count(C_HINT_DROP_THROTTLE);
          e.bounded = 0;
          make_unsure(e);
          e.dead = 0;
          e.lookup_allowed = 1;
          e.last_hint = now;
          return;
        end
        finish_aging(e, now);
        entries.delete(addr);
      end
      t = thr_at(now);
      void'(slice_full_state(slice_of(addr), now, full));
      if (t == 1) begin
        sure_count(C_HINT_DROP_THROTTLE);
        remember(null, addr, now, C_HINT_DROP_THROTTLE);
        return;
      end
      if (t == 0 && full == 0) begin
        sure_count(C_HINT_ALLOC);
        e = new_entry(addr, now, 1);
        remember(e, addr, now, C_HINT_ALLOC);
        return;
      end
      if (t == 0 && full == 1) begin
        sure_count(C_HINT_DROP_FULL);
        return;
      end
      maybe_count(C_HINT_ALLOC);
      if (full != 0) maybe_count(C_HINT_DROP_FULL);
      if (t != 0) maybe_count(C_HINT_DROP_THROTTLE);
      void'(new_entry(addr, now, 0));
    endfunction

    function void remember(srf_entry e, line_t addr, longint now, int outcome);
      recent_entry.push_back(e);
      recent_addr.push_back(addr);
      recent_time.push_back(now);
      recent_outcome.push_back(outcome);
      while (recent_time.size() > 0 && now - recent_time[0] > SETTLE) begin
        void'(recent_entry.pop_front());
        void'(recent_addr.pop_front());
        void'(recent_time.pop_front());
        void'(recent_outcome.pop_front());
      end
    endfunction

    function srf_read read(bit [15:0] tag, line_t addr, longint now, bit measure);
      srf_read r = new;
      srf_entry e = find(addr, now);
      int l;
      r.tag = tag;
      r.addr = addr;
      r.accepted = now;
      r.lo_version = mem.floor_version(addr);
      r.measure = measure;
      read_count++;
      if (reads.exists(tag)) fail($sformatf("bench reused tag 0x%04x", tag));
      reads[tag] = r;
      l = e == null ? 0 : live(e, now);
      if (l != 1 || e.fill < 0 && e.waiting.size() > 0)
        demand_possible[addr] = demand_possible.exists(addr) ? demand_possible[addr] + 1 : 1;
      if (l == 0) begin
        r.kind = K_DEMAND;
        sure_count(C_READ_DEMAND);
        return r;
      end
      r.entry = e;
      if (l == 1) begin
        if (e.fill >= 0 && now - e.fill > SETTLE) begin
          r.kind = K_STAGED;
          sure_count(C_READ_STAGED);
        end
        else if (e.fill >= 0) begin
          r.kind = K_HIT;
          maybe_count(C_READ_STAGED);
          maybe_count(C_READ_INFLIGHT);
        end
        // a read behind another one may find the entry freed once the line lands
        else r.kind = e.waiting.size() == 0 ? K_WAIT_HIT : K_WAIT_ANY;
        // the entry may be freed once this read is served
        if (e.waiting.size() == 0 && e.fill >= 0) begin
          e.kill_exist(now + 1, NEVER);
          // A lone hit reads its two beats at E3 and E4, so the slot is free for a
          // hint taken two cycles after the read.
          if (r.kind == K_STAGED && slice_quiet(slice_of(addr), r, now)) begin
            e.slot_held = now + 1;
            e.slot_free = now + 2;
            if (e.killed > now + 1) e.killed = now + 1;
          end
        end
      end
      else begin
        r.kind = K_ANY;
        maybe_count(C_READ_STAGED);
        maybe_count(C_READ_INFLIGHT);
        maybe_count(C_READ_DEMAND);
      end
      e.waiting.push_back(r);
      return r;
    endfunction

    function void invalidate(line_t addr, longint now);
      srf_entry e = find(addr, now);
      int l;
      if (e == null) return;
      l = live(e, now);
      if (l == 0) return;
      if (l == 1) sure_count(C_INVALIDATE);
      else maybe_count(C_INVALIDATE);
      if (!e.sure) begin
        e.dead = 1;
        e.drop_return = 2;
        return;
      end
      e.kill_live(now, now);
      if (e.cancel_at == NEVER) e.cancel_at = now;
      if (e.killed > now) e.killed = now;
      if (e.waiting.size() > 0) begin
        if (!e.sure_waiting()) begin
          e.drop_return = 2;
          make_unsure(e);
          e.dead = 1;
        end
        return;
      end
      if (e.fill >= 0 && now - e.fill > SETTLE && l == 1) e.kill_exist(now, now);
      else if (e.fill < 0 && l == 1) e.drop_return = 1;
      else begin
        e.drop_return = 2;
        make_unsure(e);
        e.dead = 1;
      end
    endfunction

    // backend requests

    function void backend_request(bit [1:0] op, bit [9:0] id, line_t addr, longint now);
      srf_entry e;
      // Which read a demand request serves is not visible, so reads and requests are
      // counted by line: no more requests than reads that may miss, and every read
      // that must miss served no earlier than its request.
      if (op == BE_DEMAND) begin
        int index = id[6:0];
        if (id[9] != 1 || id[8:7] != 0)
          fail($sformatf("demand read with ID 0x%03x, bit 9 set and bits 8:7 clear expected", id));
        if (demand_ids.exists(index))
          fail($sformatf("demand read uses table index %0d, which is still in use", index));
        demand_ids[index] = addr;
        demand_issued[addr] = demand_issued.exists(addr) ? demand_issued[addr] + 1 : 1;
        if (!demand_possible.exists(addr) || demand_issued[addr] > demand_possible[addr])
          fail($sformatf("demand read for line 0x%012x with no read that should miss", addr));
        return;
      end
      if (id[9] != 0 || id[8:6] != addr[2:0])
        fail($sformatf("speculative request for line 0x%012x (slice %0d) with ID 0x%03x", addr,
                       addr[2:0], id));
      if (spec_ids.exists(int'(id))) begin
        fail($sformatf("speculative ID 0x%03x sent again while its request is outstanding", id));
        return;
      end
      e = entries.exists(addr) ? entries[addr] : null;
      if (e == null) begin
        fail($sformatf("%s for line 0x%012x, which has no entry", op == BE_LOOKUP ? "lookup" :
                       "prefetch", addr));
        return;
      end
      if (e.spec_out) begin
        fail($sformatf("second speculative request for line 0x%012x while one is outstanding", addr));
        return;
      end
      if (op == BE_LOOKUP) begin
        if (!e.lookup_allowed)
          fail($sformatf("lookup for line 0x%012x with no new hint", addr));
        e.lookup_allowed = 0;
      end
      else begin
        if (!e.miss_seen || e.id != int'(id))
          fail($sformatf("prefetch for line 0x%012x (ID 0x%03x) with no lookup miss of that entry",
                         addr, id));
        e.miss_seen = 0;
      end
      if (thr_at(now) == 1 && e.sure && e.waiting.size() == 0 && now - e.alloc > SETTLE
          && now - e.last_hint > SETTLE)
        fail($sformatf("speculative request for line 0x%012x while throttled, with no read waiting",
                       addr));
      // requests with no read waiting keep four cycles apart in each slice
      if (e.waiting.size() == 0 && e.sure) begin
        if (now - last_spec[addr[2:0]] < 4)
          fail($sformatf("speculative requests to slice %0d at cycles %0d and %0d", addr[2:0],
                         last_spec[addr[2:0]], now));
        last_spec[addr[2:0]] = now;
      end
      e.id = id;
      e.spec_out = 1;
      spec_ids[int'(id)] = e;
    endfunction

    // backend returns at the bret handshake; bogus ones have no request

    function void backend_return(bit [1:0] op, bit [9:0] id, bit miss, bit bogus, longint now);
      srf_entry e;
      if (!id[9]) last_return[id[8:6]] = now;
      if (bogus) begin
        sure_count(C_RETURN_DROP);
        return;
      end
      if (op == BE_DEMAND) begin
        demand_ids.delete(int'(id[6:0]));
        return;
      end
      if (!spec_ids.exists(int'(id))) begin
        fail($sformatf("return for speculative ID 0x%03x that the model has no request for", id));
        return;
      end
      e = spec_ids[int'(id)];
      spec_ids.delete(int'(id));
      e.spec_out = 0;
      age_entry(e, now);
      // a return inside the age window may find the entry cancelled or not
      if (e.sure && e.drop_return == 0 && !e.age_done && now >= e.age_lo && e.waiting.size() == 0) begin
        maybe_count(C_RETURN_DROP);
        maybe_count(C_AGE_CANCEL);
        e.age_done = 1;
        make_unsure(e);
        e.dead = 1;
        return;
      end
      if (e.drop_return != 0) begin
        if (e.drop_return == 1 && now - e.cancel_at > SETTLE && !loose) sure_count(C_RETURN_DROP);
        else maybe_count(C_RETURN_DROP);
        if (e.drop_return == 2) begin
          // the entry may still serve a read
          if (miss) e.miss_seen = 1;
          else fill_entry(e, now);
          return;
        end
        if (loose) begin
          make_unsure(e);
          e.dead = 1;
        end
        else e.kill_exist(now - SETTLE, now + SETTLE);
        return;
      end
      if (miss) begin
        e.miss_seen = 1;
        return;
      end
      fill_entry(e, now);
    endfunction

    function void fill_entry(srf_entry e, longint now);
      e.fill = now;
      foreach (e.waiting[i]) begin
        srf_read r = e.waiting[i];
        if (r.kind == K_WAIT_HIT) begin
          if (now - r.accepted > SETTLE && !loose) begin
            r.kind = K_INFLIGHT;
            sure_count(C_READ_INFLIGHT);
          end
          else begin
            r.kind = K_HIT;
            maybe_count(C_READ_STAGED);
            maybe_count(C_READ_INFLIGHT);
          end
        end
        else if (r.kind == K_WAIT_ANY) begin
          if (now - r.accepted > SETTLE && !loose) begin
            r.kind = K_INFLIGHT;
            sure_count(C_READ_INFLIGHT);
          end
          else begin
            r.kind = K_ANY;
            maybe_count(C_READ_STAGED);
            maybe_count(C_READ_INFLIGHT);
            maybe_count(C_READ_DEMAND);
          end
        end
      end
      if (e.waiting.size() > 0 && e.sure) e.kill_exist(now - SETTLE, NEVER);
      // a line written while throttled is cancelled at once unless a read waits
      if (e.sure && e.waiting.size() == 0 && e.live_at(now) == 1) begin
        int t = thr_at(now);
        if (t == 1) begin
          sure_count(C_THROTTLE_CANCEL);
          e.kill_exist(now - SETTLE, now + SETTLE);
          e.killed = now;
        end
        else if (t == 2 && thr) begin
          maybe_count(C_THROTTLE_CANCEL);
          make_unsure(e);
        end
      end
    endfunction

    // DRS handshake

    function void drs(bit [15:0] tag, bit [511:0] data, longint now);
      srf_read r;
      int unsigned found;
      int latency;
      sure_count(C_DRS_LINES);
      if (!reads.exists(tag)) begin
        fail($sformatf("DRS with tag 0x%04x, which has no read outstanding", tag));
        return;
      end
      r = reads[tag];
      reads.delete(tag);
      if (!mem.holds(r.addr, data, r.lo_version, mem.current(r.addr), found)) begin
        if (found != 0 || line_data(r.addr, 0) == data)
          fail($sformatf("tag 0x%04x line 0x%012x: stale data of version %0d, expected %0d to %0d",
                         tag, r.addr, found, r.lo_version, mem.current(r.addr)));
        else
          fail($sformatf("tag 0x%04x line 0x%012x: data matches no version from %0d to %0d",
                         tag, r.addr, r.lo_version, mem.current(r.addr)));
      end
      if (r.kind == K_WAIT_HIT)
        fail($sformatf("tag 0x%04x line 0x%012x: served before its entry's line returned",
                       tag, r.addr));
      if (r.kind inside {K_DEMAND, K_WAIT_ANY}) begin
        demand_needed[r.addr] = demand_needed.exists(r.addr) ? demand_needed[r.addr] + 1 : 1;
        if (!demand_issued.exists(r.addr) || demand_needed[r.addr] > demand_issued[r.addr])
          fail($sformatf("tag 0x%04x line 0x%012x: %s, served with no demand read", tag, r.addr,
                         r.kind == K_DEMAND ? "expected a demand read" : "served before its entry's line returned"));
      end
      latency = int'(now - r.accepted);
      if (r.kind == K_STAGED && r.measure && last_ready_low < r.accepted) begin
        hits_measured++;
        if (lat_hist.exists(latency)) lat_hist[latency]++;
        else lat_hist[latency] = 1;
        if (latency > worst_hit) worst_hit = latency;
        if (hit_limit_check && latency > hit_limit)
          fail($sformatf("tag 0x%04x: hit latency %0d cycles, limit %0d", tag, latency, hit_limit));
      end
      if (r.entry != null) begin
        srf_entry e = r.entry;
        foreach (e.waiting[i])
          if (e.waiting[i] == r) begin
            e.waiting.delete(i);
            break;
          end
        if (e.waiting.size() == 0 && e.sure && r.kind != K_DEMAND) begin
          e.kill_exist(e.free_lo, now);
          if (e.killed > now) e.killed = now;
        end
      end
    endfunction

    // a core reset loses every request, return and line in flight
    function void core_reset(longint now);
      reads.delete();
      entries.delete();
      spec_ids.delete();
      demand_ids.delete();
      demand_possible.delete();
      demand_issued.delete();
      demand_needed.delete();
      recent_time.delete();
      recent_entry.delete();
      recent_addr.delete();
      recent_outcome.delete();
      thr = 1;
      thr_changed = now;
    endfunction

    function bit idle();
      return reads.size() == 0 && spec_ids.size() == 0 && demand_ids.size() == 0;
    endfunction

    function int live_entries(longint now);
      int n = 0;
      foreach (entries[a]) if (live(entries[a], now) != 0) n++;
      return n;
    endfunction
  endclass

endpackage
