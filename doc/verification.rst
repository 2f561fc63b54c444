Verification
============

The front end is verified at the top, through the ports of ``srf_top``, by one
self-checking testbench written from :doc:`interface`. The slices are tested
where they stand, inside the top. The bench is made of four files, compiled in
this order:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``tb/srf_tb_pkg.sv``
     - encodings, register map, line contents, the random generator and error
       reporting
   * - ``tb/srf_backend.sv``
     - the backend model: buffers, credits, latencies and returns
   * - ``tb/srf_model.sv``
     - the reference model: entries by line, reads in flight, expected
       counters and the checks on backend requests and DRS lines
   * - ``tb/srf_tb.sv``
     - the top module ``srf_tb``: clock, resets, port drivers, the AXI4-Lite
       master, the protocol watch and the sixteen tests

The design stands once as ``dut``. The bench overrides no parameter, reaches
into no instance of the design, uses no DPI and writes no file. It builds with
Verilator (``--binary --timing``) and also runs unchanged in the project's
four-state simulator (see ``tools/``), where the same seed gives the same
result. The macro model ``tb/models/fakeram7_128x64.v`` and the clock-gate cell
model ``tb/models/ICGx1_ASAP7_75t_R.v`` are compiled with the RTL.

How the bench drives the block
------------------------------

The clock period is taken from ``+period_ns`` (1.25 ns at sign-off). One
process runs at every rising edge of ``clk``. It first samples every output of
the block and the bench's own inputs as they stood at the edge, then updates the
models, and then drives the next input values with nonblocking assignments, so
that every input changes just after an edge. The tests run between edges (on
the falling edge) and only queue requests, move the backend's settings and
wait. Every pin is kept in this one process on purpose. A second process that
resumes on the same edge is ordered differently by the two simulators, and in
Verilator the edge process saw its nonblocking assignments at that same edge.

``ctl_clk`` is internal, so the bench emulates the control domain with
``ctl_phase``. A clk edge at which ``ctl_phase`` is sampled high is a ctl_clk
edge, and only at such edges does the bench sample the AXI4-Lite outputs and
change ``ctl_rst_n`` and the AXI4-Lite inputs. The AXI4-Lite master issues one
transfer at a time. A write drives address and data together, address first or
data first, with a random ``wstrb``, and ``bready`` and ``rready`` can be held
back for some control cycles after valid.

Every M2S request carries random values in the fields that the block does not
read (SnpType, MetaField, MetaValue, LD-ID, TC and the reserved bit). In the
mixed run the payload of every idle M2S and bret cycle is random too.

Reference model
---------------

Line contents
~~~~~~~~~~~~~

The backend keeps a version number for every line address, and the content of a
line is a 512-bit hash of its address and version. A host write, from either
CXL port, first bumps the line's version at the backend and then queues a
MemInv or MemInvNT for the line on M2S. The write is complete, and its version
committed, once that invalidate is accepted. A read accepted at edge t may
return any version from the one committed at t to the backend's version when
its DRS line is taken. The backend model takes the line's version when the
request arrives, so a lookup issued before a write brings back the old line, and
the front end must not serve it to a read that came after the invalidate.

Every MemRd and MemRdData gets a tag that no other read in flight holds. Each
DRS handshake must carry the tag of a read in flight, and its data must be one
of the allowed versions. Each read must be answered once, and a watchdog ends
the run if reads stay unanswered for 6,000 cycles.

Entries and counters
~~~~~~~~~~~~~~~~~~~~

The model tracks an entry for each line that a hint may have allocated. For
every request it predicts the outcome of the operation table in
:doc:`interface` and adds it to the expected counters, either as certain (the
counter's lower and upper bounds both move) or as possible (only the upper bound
moves). An outcome is certain when it follows from the arrival order at
``m2s_req`` alone, or when the two events it depends on are more than 16 cycles
apart (``SETTLE``). Events closer than that, a throttle change, an age-out
window, a return that crosses an invalidate, make the outcome possible only.
Under backpressure a request can wait in a slice for any time, so runs with
random backpressure set the model's loose mode, in which every outcome that
depends on time is only possible.

A hint is dropped as full only when every entry of its slice still holds its
slot. An entry freed by an invalidate or by the end of its last read no longer
counts, even before the model's periodic sweep removes it.

When the counters are read at a quiet point every counter must lie within its
bounds, the four hint counters must add up to the hints accepted and the three
read counters to the reads accepted. ``OPCODE_DROP`` and ``DRS_LINES`` are
always exact. The directed runs require that every bound is exact at their
check points, so a directed check that the model could not determine fails
rather than passing on a range.

Backend requests
~~~~~~~~~~~~~~~~

Every backend request is checked against what the hints and reads imply.

- The op is 0, 1 or 2, and bits 63:58 are 0.
- A lookup or prefetch has ID bit 9 clear and its slice field equal to line
  address bits 2:0. No request is outstanding for the same ID or the same line,
  and the line has an entry.
- A lookup follows a hint that may have allocated, and a prefetch follows a
  lookup miss of the same ID and line.
- A demand read has ID bit 9 set, bits 8:7 clear and a table index not in use.
  Which read it serves is not visible at the port, so demand reads are counted
  by line, and a line never has more of them than reads that may miss.
- A speculative request of an entry with no read waiting is never sent once the
  block has been throttled for more than 16 cycles, and two such requests to one
  slice are at least four cycles apart.
- No request is sent without a credit (checked by the backend model).

A read that the model expects to be a demand read is answered only when its
line has had as many demand requests as such reads answered so far, and a read
expected to wait for an entry is not answered before the entry's line returns.

Protocol and resets
~~~~~~~~~~~~~~~~~~~

- ``drs_valid`` never falls before its handshake, and the tag and data do not
  change meanwhile.
- The AXI4-Lite read data does not change before its handshake, and ``bvalid``
  and ``rvalid`` never come before the address and data were taken.
- ``m2s_ready``, ``bret_ready``, ``breq_valid`` and ``drs_valid`` are low at
  every edge before R+6, and from the sixth edge of a core reset on.
- No valid or ready output is unknown once the core is out of reset, and
  ``ctl_phase`` is never unknown and alternates at every edge from eight edges
  after the first core release, through either reset alone.
- The AXI4-Lite ready outputs are low at the ctl_clk edges of a control reset
  from its third edge, and at edge C.
- Immediate assertions check the reset rule. ``ctl_rst_n`` changes only just
  after a ctl_clk edge, never rises while ``core_rst_n`` is low, and after a
  joint reset rises no earlier than eight clk edges (four control cycles) after
  edge R.

Backend model
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - buffers
     - 128 (40 in the mixed run, 255 and 8 in parts of the demand run)
   * - lookup latency
     - 24 cycles from the request edge to the first return offer
   * - prefetch latency
     - 80 cycles
   * - demand latency
     - 100 cycles (400 in the full-table part of the demand run)
   * - lookup outcome
     - miss when line address bit 9 is set, hit otherwise
   * - order of returns
     - earliest due first, or any ready return at random in the runs that ask
       for it, plus a random extra latency of up to 20 to 150 cycles in those
       runs
   * - credits
     - all buffers granted by one pulse a cycle, the first sampled at edge R+6,
       and one credit returned for each return taken

After a core reset the backend is reset with the core domain and grants its
buffers again from R+6. A lookup miss returns random data with ``bret_miss``
high, and prefetches and demand reads always return the line. A test can hold
speculative or demand returns and release them at a chosen cycle, which places
a fill at an exact edge. It can also offer returns that match no request: for a
free entry, for an unused demand index, for a staged entry with no request
outstanding, and a second return for an entry or a demand index one or two
cycles after its first, each with or without ``bret_miss``. Credits can be held
back and then granted one at a time.

Runs
----

Each test is selected by ``+test=NAME`` and ends with ``BENCH PASS`` or
``BENCH FAIL``. ``+then=NAME`` runs a second test in the same simulation, after
a control reset and a core reset and with a new backend and reference model, so
that it starts as from power-up. The sign-off allows twelve runs, so the last
four tests of the table run behind ``aging``, ``invalidate``, ``cancel`` and
``demand``. Every test starts from a reset, checks the register
defaults, the zero counters and ``STATUS`` once the credits have arrived, and
ends by draining all traffic and checking the counters and ``STATUS`` again. A
run also fails if it has not ended after 200,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - Covers
     - Findings and cases
   * - ``mixed +seed=1``
     - Random hints, reads, writes from both ports, bare invalidates and
       unhandled opcodes over 192 lines for 6,000 cycles, with random gaps on
       M2S (20%) and bret (30%), ``drs_ready`` low 30% of the time, credits
       trickling (40% of cycles without a pulse), 40 buffers, random return
       order, AGE_LIMIT of 4 to 11, and register accesses with delayed readies
       and all write orders.
     - DR-2, DR-4
   * - ``hits``
     - Staged hits one at a time in every slice, reads waiting on lines in
       flight (one and two per entry), demand reads (two for one line),
       duplicate hints, all unhandled opcodes, then hits at every SRAM frame
       phase: one fill with the read at offsets -4 to +4 cycles from the fill's
       bret handshake, and four back-to-back fills with reads at phases 0 to 3.
       Every staged hit is timed from the M2S handshake to the DRS handshake
       with ``drs_ready`` high, and a hit over 11 cycles fails the run.
     - DR-3
   * - ``throttle``
     - Throttle forced by one outstanding request with CREDIT_FLOOR and
       CREDIT_RESUME at 128: staged entries cancelled, lines that landed for
       waiting reads behind a stalled DRS port kept, hints dropped, demand
       reads served, exit when the credits return. Then 32 rounds in which the
       first lookup of six throttles the block and a read of a queued line
       arrives 0 to 15 cycles later. Then 4,000 cycles of traffic while
       CREDIT_FLOOR and CREDIT_RESUME move every 150 cycles (at least 10
       throttle changes required).
     - DR-1, DR-2, case (a)
   * - ``aging``
     - Every entry of every slice aged out at AGE_LIMIT of 36, with its lookup
       held outstanding or still queued, so that every return is discarded.
       The 512 hints are taken before the first window opens, and the lines
       are then read as demand reads. Then full slices, two at a time: 64
       hints of missing lines in each with the lookups held, so the 65th hint
       is dropped as full, a throttle while both slices are full, the
       prefetches, and a read of every line 64 cycles before its window opens
       at AGE_LIMIT of 44. Then AGE_LIMIT of 6
       with reads before and well after the age-out, aging off for 400
       cycles, AGE_LIMIT of 255, AGE_LIMIT of 3 on staged lines and on lines
       whose prefetch is outstanding (their returns dropped), and reads spread
       across the age-out window.
     - DR-1 (age-out part)
   * - ``invalidate``
     - Writes to staged lines and to lines whose lookup is outstanding (returns
       dropped), invalidates that find nothing, hint, read and write of one
       line in eight orders with gaps of 0 to 2 cycles, the dropped returns
       listed above, then 3,000 cycles of hints and reads racing writes from
       the other port on 64 lines.
     - DR-4, case (b)
   * - ``cancel``
     - First every entry of every slice queued with all credits held by 128
       demand reads, then withdrawn by a throttle with no read waiting. The
       same 512 lines are then hinted again three times, after the
       withdrawal, after invalidates of the staged entries and after reads
       that hit, and every hint must allocate. Then a read waiting on an
       entry in flight against each cancel cause: an invalidate (outstanding
       and queued entries), an age-out while the
       prefetch is outstanding, and the throttle (queued, outstanding and
       staged entries, the read arriving 0 to 11 cycles after the throttle
       starts). Each read must get its line once, and a later read of the line
       is a demand read.
     - DR-1
   * - ``stride``
     - Every hint to slice 0 for 1,600 cycles while demand reads, hints of the
       other slices and reads of staged lines flow, first with lookups that
       hit and then with some misses. Prints ``FIGURE return_lines_per_cycle``
       over cycles 200 to 1,600. The run fails if, with hits, any other return
       waits more than 16 cycles or ``bret_ready`` stays low for more than 16.
     - DR-5
   * - ``core_reset``
     - Two core resets alone in mid-traffic (the second with lookups held
       outstanding). During the reset ``STATUS`` reads 0x100 from eight cycles in,
       the counters do not move, registers keep their values, and a write
       completes. A read (then a hint) is offered from edge R+1, and the
       credits start at R+6, so ``STATUS`` must show all 128 credits after the
       reset.
     - DR-7, case (c)
   * - ``ctl_reset``
     - Register defaults, read-write bits 7:0 with upper bits written, writes to
       ``ID`` and ``STATUS`` ignored with OKAY, SLVERR and read data 0 at ten
       unmapped addresses, each counter cleared alone by a write. Then a
       control reset alone in mid-traffic with a read issued at its release
       edge, registers back to defaults while traffic goes on, and a write lost
       in a second control reset.
     - DR-7, DR-8 (master side), case (d)
   * - ``backlog``
     - Slice 5 kept full of reads of staged lines and hints for new lines for
       1,500 cycles. Fails if ``bret_ready`` stays low for more than 16 cycles,
       or fills and hits fall below one every 8 cycles.
     - case (e)
   * - ``demand``
     - 800 demand reads at one per cycle over all slices (at least 0.98 lines
       per cycle required), then a full demand tag table (132 demand reads of
       slice 0 at 400 cycles latency, followed by hints of the other slices,
       whose lookups must go out while 128 demand reads are in flight), then
       the table kept full with its returns held while the line of one index
       at a time is let go (index 0 to 127), then zero credits with eight
       buffers.
     - DR-6
   * - ``workload``
     - The sustained workload and its figures, below.
     - DR-3, DR-5, DR-6
   * - ``age_limit_max``
     - AGE_LIMIT of 85, 170, 254 and 255, so that every bit of the limit is
       both 0 and 1. Two staged lines in each slice, hinted on consecutive
       cycles, one read 4 cycles before its age-out window opens (a hit) and
       one read just after the window closes (a demand read, counted in
       ``AGE_CANCEL``). A bit of the limit stuck at 0 or 1 moves the age-out
       by 16 cycles or more, and every such fault fails here except bit 0
       stuck at 1, which the margin of the late read hides and which
       ``aging`` catches. At 255 slice 0 is also filled with 64 staged lines,
       and once every window has closed a hint of one of them and 63 new
       hints allocate and a 65th is dropped as full. At 85 and 170 slice 0 is
       then filled with 64 staged lines, one hint every 16 cycles, so that
       each entry ages at a prescaler tick of its own. Every line is read a
       cycle after its own window closes (16(n+1)+8 cycles after its hint,
       plus a cycle for each entry allocated in the 32 cycles before it) and
       must give a demand read. The model's own bound allows a cancel of
       every other entry of the slice ahead of each line, a margin that would
       hide an entry aging two ticks late, so the test narrows it to this
       window. All 64 entries thus see every bit of the limit at 0.
     - Aging
   * - ``free_at_once``
     - A MemInv or MemInvNT of a staged line and a hint of the same line at
       the next edge, in every slice, where the hint must allocate and send a
       lookup. Then two full slices (0 and 6) of staged lines, each given an
       invalidate (both opcodes) followed by two hints of new lines, and a read
       followed by three, all at consecutive edges. The first hint after an
       invalidate and the second after a read allocate, and the others are
       dropped as full. Then both slices are emptied by a throttle and, filled
       again, by an age-out at AGE_LIMIT of 32, and each time take 64 hints
       (one of an old line) and drop a 65th.
     - Cancel, Races
   * - ``second_return``
     - A lookup's return taken at edge e and a second return with its ID at
       e+1 or e+2, with other data or with ``bret_miss``, in every slice. The
       second is dropped and counted, no prefetch is sent and a later read gets
       the staged line. The same after a lookup miss (the prefetch follows), and
       for a demand read, whose line leaves on DRS once.
     - Races
   * - ``urgent_order``
     - With 255 credits, hints of lines A, B and C of one slice and a read at
       consecutive edges, of a line with no entry or of C, in every slice. The
       demand read or promoted lookup must be sent before B, which waits for the
       four-cycle spacing. Then with no credits and a floor of 0, slices 0 to 3
       each queue two lookups and a demand read (then three lookups and a read
       that promotes the third), and credits are granted one at a time. The
       first four requests sent must be the demand reads (the promoted
       lookups).
     - Units (backend arbiter), Throttle

The reset-rule assertion of case (d) acts in every run, at the power-up release
and at every control reset.

DR-9 and DR-10 concern the floorplan and are covered by the top's
global-route congestion check and the slice's utilization report, not by the
bench. The bench sees DR-8 only from the master's side, as it changes the
AXI4-Lite inputs just after ctl_clk edges and samples them at those edges.

Line map run
~~~~~~~~~~~~

Where the staging buffer keeps each bit of a line (:doc:`line_map`) is not
visible at the ports, so a second bench top, ``tb/srf_line_map_tb.sv``, reads
it from the macro models. It shares the package and the backend model with the
main bench and has its own port drivers. It reaches into the slices by their
RTL instance paths, so it runs on the RTL only and is kept out of ``srf_tb``,
which also runs on the netlists. ``make line-map`` runs it in the four-state
simulator, and ``make line-map-fault`` runs it with macros 1 and 2 swapped in
its expected map, where it must fail. It ends with ``LINE MAP PASS`` or
``LINE MAP FAIL``, and a crash, a run without a result or a time-out of 300 s
fails the target.

Workload and figures
--------------------

The workload run has five windows, all slices busy, ``drs_ready`` high and no
gaps on any port. AGE_LIMIT keeps its default of 64.

#. Request window. 192 lines are staged, then a request is offered every cycle
   for 1,400 cycles with slices in turn: 40% hints of new lines (a quarter of
   them missing), 40% reads of lines staged at least 24 cycles ago, 12% demand
   reads, 4% writes to staged lines, the rest hints.
#. DRS window. 320 lines are staged (40 in each slice), then read one per
   cycle with slices in turn.
#. Slice window. Slice 3 is given 24 staged lines and then a stream that
   alternates reads of its staged lines with hints of new lines, the hints kept
   at most six lookups ahead of the arbiter so that no entry waits long enough
   to age.
#. Demand window. 600 demand reads at one per cycle.
#. Power window. 2,000 cycles of random traffic over 512 lines, with writes
   from the other port.

.. list-table::
   :header-rows: 1
   :widths: 28 54 18

   * - Figure
     - Definition
     - Target
   * - ``hit_latency_cycles``
     - worst hit latency, M2S handshake edge to DRS handshake edge, over the
       reads of staged lines in the request and DRS windows that saw
       ``drs_ready`` high throughout
     - at most 11
   * - ``drs_lines_per_cycle``
     - DRS handshakes per cycle over the cycles between offering the 33rd and
       the 289th read of the DRS window
     - at least 1.0
   * - ``m2s_requests_per_cycle``
     - accepted M2S requests per cycle from cycle 200 of the request window to
       its end
     - at least 1.0
   * - ``slice_fill_hit_cycles``
     - cycles of the slice window (steps 150 to 1,050 of the stream) divided
       by the smaller of the slice's fills (data returns of its lookups and
       prefetches) and hits (DRS lines of its reads less its demand reads)
     - at most 4

Figures are printed with three decimals. A figure that misses its target is
followed by a NOTE line, and the run still passes unless a check failed.

Readings of the interface
-------------------------

Where :doc:`interface` leaves room, the bench applies these rules.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Subject
     - Rule in the bench
   * - hit latency
     - Only the limit of 11 cycles is checked. Slices 2, 3, 6 and 7 skip the
       column-1 gather register, and their lone hits take 8 cycles, one fewer
       than the 9 given for the block.
   * - outputs in a core reset
     - The valid and ready outputs must be low from the sixth edge that
       samples ``core_rst_n`` low.
   * - ``STATUS`` in a core reset
     - Must read 0x100 from eight cycles after ``core_rst_n`` is first sampled
       low.
   * - request offered at R+1
     - Must not be taken before R+6. A later handshake is reported, not
       failed.
   * - read-write registers
     - Bits 31:8 read as 0 whatever was written.
   * - AXI4-Lite readies in a control reset
     - Checked at the control reset's edges from the third one on, and at C.
   * - joint reset release
     - Edge C is at least eight clk edges after edge R.
   * - dropped returns
     - Every discarded return counts once in ``RETURN_DROP``, a lookup miss of a
       cancelled entry included.
   * - age-out of a queued request
     - The request is still issued and its return dropped, as for a queued
       entry with no read waiting.
   * - age-out of a pinned entry
     - An entry with a read waiting is cancelled and counted in
       ``AGE_CANCEL``, and the read is still served from it.
   * - age-out window
     - Taken from the M2S handshake of the hint, widened by one cycle for each
       other entry of the slice and by four cycles for the request's way into
       the slice.
   * - reads queued in a slice
     - A read accepted while its line is staged may still become a demand read
       if a cancel reaches the entry before the read reaches the match, for
       example behind a stalled DRS port. Only reads that have matched pin an
       entry.
   * - four-cycle spacing
     - Applies to speculative requests of entries with no read waiting.
       Promoted requests are exempt.
   * - ``bret_miss`` on a staged entry
     - Dropped like any return with no request outstanding, with no prefetch.
   * - hint to a full slice while throttled
     - Counted once, in ``HINT_DROP_THROTTLE`` or in ``HINT_DROP_FULL``. The
       bench reads both counters around such hints and takes the block's
       choice.
   * - demand read behind a full table
     - Must be sent within 60 cycles of the backend offering the return that
       frees an index. No demand read is sent while all 128 indices are in
       use.
   * - entries of a slice
     - Every slice holds exactly 64 entries. After a quiet point with no entry
       left, 64 hints to one slice allocate and the 65th is dropped as full.
   * - end of a lone hit
     - A hit with no other read, fill or outstanding request in its slice and
       ``drs_ready`` high reads its beats at E3 and E4. Its entry still holds
       its slot for a hint taken one cycle after the read and is free for one
       taken two cycles after it.
   * - urgent request behind a lookup
     - A demand read or a promotion reaches the arbiter by the read's M2S edge
       plus the latency of a lone demand read of its slice, measured in the
       same run. A lookup of its slice sent at or after that edge must not go
       before it.
   * - freed at once after an age-out or a throttle
     - The cycle of such a cancel is not seen at the ports, so the bench only
       requires the entry to be free once the age-out window has closed or the
       throttle has ended.

Results
-------

With the current RTL every run passes in Verilator and in the four-state
simulator. Run times are for the Verilator build, on one thread.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Run
     - Time (s)
     - Figures and notes
   * - ``mixed``
     - 0.6
     - 3 throttle changes, up to 40 buffers used
   * - ``hits``
     - 0.4
     - worst hit 11 cycles over 66 staged hits (37 at 8, 27 at 9)
   * - ``throttle``
     - 0.9
     - 22 throttle changes under load
   * - ``aging``, then ``age_limit_max``
     - 1.9
     -
   * - ``invalidate``, then ``second_return``
     - 0.8
     -
   * - ``cancel``, then ``free_at_once``
     - 1.6
     -
   * - ``stride``
     - 0.9
     - ``return_lines_per_cycle`` 0.820, no other return waited
   * - ``core_reset``
     - 0.3
     -
   * - ``ctl_reset``
     - 0.4
     -
   * - ``backlog``
     - 0.3
     - 366 fills and 373 hits in 1,500 cycles, ``bret_ready`` never low
   * - ``demand``, then ``urgent_order``
     - 1.1
     - 1.000 lines per cycle, 102 demand reads in flight, 42 lookups issued
       while the table was full. Lone demand reads are sent 7 cycles after the
       read, and the order was checked in all 16 cases.
   * - ``workload``
     - 1.3
     - ``hit_latency_cycles`` 10.000, ``drs_lines_per_cycle`` 1.000,
       ``m2s_requests_per_cycle`` 1.000, ``slice_fill_hit_cycles`` 4.000

All twelve runs take about 10 seconds together on one thread. The line map run passes in the four-state
simulator in 1,461 cycles and about 1 second, with all 512 entries checked. The counter wrap at 0xFFFF_FFFF is not
checked, because no run can reach it and a write only clears a counter.

One change that the mutant check can draw is not visible at the ports. In the
staging scheduler of a slice, ``credit_owed`` is held by a fill's second beat
only in the cycle after it was set, and that cycle never has a second beat,
because a fill cannot start while one is being written. A second discarded
return in that cycle would need a third line buffer, so the hold term never
decides.
