Design review
=============

Before any design work the plan was given, with the requirements and
nothing else, to reviewers who had no part in it. They worked concrete cases
through it step by step, recomputed its budgets and reported only the faults
they could show with a failing case (DR-1 to DR-10). The plan was fixed, and
a second reading of the fixed plan found the cases R2-1 to R2-5. The fixes
are written into :doc:`spec` and :doc:`interface`. A reading of the routed
top and its sign-off gave R3-1 and R3-2, which concern the layout. The plan
of release 1.1 (the macros' clock gate and the early branch for the west
port registers) was read the same way, which gave R11-1 to R11-4.

The bench runs named below are those of :doc:`verification`. Results are
from the bench on the RTL through the sign-off command, the slice's whole
sign-off run (which also runs the bench on the slice's synthesized and
final netlists), the protocol models, and the top's run top-8.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - DR-1
     - A MemRd waits on an entry in flight, and an invalidate, an age-out or
       the throttle then cancels or withdraws the entry. The return is
       discarded or never requested, the read gets no response and its pin
       leaks the entry. If the entry is freed and reused, the read gets
       another line.
     - serious
     - A demanded entry is never withdrawn or freed early. The cancel only
       stops new matches, and the line is still fetched, written and served
       to the waiting reads. A queued request of a demanded entry is
       promoted to demand priority.
     - ``cancel`` (each of the three causes against a waiting read),
       both protocol models
     - passes, bench and both models
   * - DR-2
     - The throttle rises. A slice withdraws its queued lookup and frees
       entry 7 while the arbiter, which has not yet seen the throttle,
       issues ID 0x047. Entry 7 is reused for another line, and the first
       line's return is taken as the second's.
     - serious
     - Only the arbiter withdraws. Each speculative request gets one
       acknowledgement, issued or withdrawn, and the slice frees the entry
       only on it.
     - ``throttle`` (throttle toggled under load), both protocol models
     - passes, bench and both models
   * - DR-3
     - The DRS register loads at E8, so the handshake is at E9 and a hit
       takes 9 cycles, not 8. With a fixed four-cycle SRAM frame a lone read
       waits up to three cycles for its slots, 12 in all, over the limit of
       11.
     - serious
     - The latency is counted to the handshake edge, 9 cycles. The
       scheduler gives a read the next two SRAM cycles when no write beat is
       under way. Two spare cycles are kept, not three.
     - ``hits`` (every frame phase) on the RTL and the final netlists
     - passes, worst 11 cycles (10 in the workload), also on the slice's final netlist
   * - DR-4
     - A MemInv for line X arrives, and the host's write goes to the backend
       on the write channel. A later hint for X issues a lookup that the
       backend serves before the write, so the old line is staged and a
       later MemRd returns it.
     - serious
     - The invalidate is sent after the backend has ordered the write and
       before the write completes to the host.
     - ``invalidate`` (backend model orders the write before the notice),
       message model
     - passes, bench and message model
   * - DR-5
     - A 512-byte stride sends every hint to slice 0. Its fill buffer fills,
       the head of the return path waits for a fill credit, and demand
       returns and other slices' returns wait behind it. The return port
       falls to a quarter of a line a cycle.
     - serious
     - One parking register lets other returns pass a return whose slice is
       busy. The arbiter issues at most one speculative request every four
       cycles to each slice, its fill rate.
     - ``stride`` (return-port rate printed)
     - passes, 0.808 return lines a cycle during the stride
   * - DR-6
     - Demand reads alone at one line a cycle with a 100 ns backend round
       trip need about 86 tags in flight, and the table had 64.
     - serious
     - Demand tag table of 128 entries, enough for a round trip of 120
       cycles. Index in ID bits 6:0.
     - ``demand`` (demand-only traffic at the bench's backend latency)
     - passes
   * - DR-7
     - The divider has no reset. In four-state simulation the toggle
       register stays unknown, so ``ctl_clk`` and ``ctl_phase`` are unknown
       after both resets end.
     - serious
     - The divider is cleared while both resets are low, with its gate held
       open meanwhile. Power-up asserts both resets.
     - four-state reset simulation, ``core_reset``, ``ctl_reset``
     - passes, and the check fails on a divider without its reset
   * - DR-8
     - The AXI4-Lite budgets on ``ctl_clk`` start after the divider's clock
       gate, while the master aligns to ``ctl_phase`` at the boundary.
     - minor
     - None. Every port budget counts from the mean clock arrival at its
       registers, and the integration notes require the master's clock to
       be balanced to the control registers.
     - sign-off port budgets in ``func``
     - slice passes; the top's port budgets passed the early run, and its whole run is open
   * - DR-9
     - An 80 µm spine holds 1,654 wires once the M6 straps take an eighth of
       the M6 tracks, short of the 1,700 at the east end.
     - minor
     - Spine of 84 µm (1,736 wires), with the strap pattern in the wire
       budget.
     - top global-route congestion
     - on run top-9, 462 gcell edges over the router's adjusted capacity between columns 2 and 3 and at the east end, all with free tracks, routed with no markers
   * - DR-10
     - A slice of 122 × 85 µm gives 52.5% utilization, not 52%.
     - minor
     - 124 × 84 µm as the first figure. The slice is resized from the
       first synthesis.
     - slice placement utilization script
     - passes, 52.04% at the floorplan
   * - R2-1
     - A read matches an entry in the cycle in which the arbiter withdraws
       the entry's queued request, so the slice frees an entry that the read
       waits on, and the read's promotion reaches an empty slot.
     - serious
     - A withdrawn acknowledgement for an entry with a read waiting, also
       one that matched in that cycle, queues the request again at demand
       priority and keeps the entry. The arbiter ignores a promotion for an
       entry with no request in its slots.
     - ``cancel`` (withdrawal against a same-cycle match),
       ``throttle``, pipeline model
     - passes, bench and pipeline model
   * - R2-2
     - A host write through the other CXL port invalidates only that port's
       front end, so this front end serves its old staged copy of the line
       to a later MemRd.
     - serious
     - A write through either port sends the MemInv to both front ends, and
       the write completes only after both have accepted it.
     - ``invalidate`` (writes from both ports), message model
     - passes, bench and message model
   * - R2-3
     - Credits that the backend grants while the core domain is still in
       reset are lost, so the block stays throttled or short of credits for
       good.
     - serious
     - The counter resets to zero, and the backend grants all its buffers
       by pulses from edge R+6 after ``core_rst_n`` is sampled high.
     - ``core_reset`` (credits granted from R+6, ``STATUS`` read after
       start-up), ``mixed``
     - passes
   * - R2-4
     - During a joint reset the control clock runs at the core rate, so a
       ``ctl_rst_n`` that rises before or with ``core_rst_n`` releases the
       control registers on an edge that timing analysis does not see.
     - serious
     - ``ctl_rst_n`` never rises while ``core_rst_n`` is low, and after a
       joint reset rises at a ``ctl_clk`` edge at least 4 control cycles
       after ``core_rst_n``.
     - bench assertion on its reset driver, ``core_reset``, ``ctl_reset``
     - passes in every run
   * - R2-5
     - With reads always first, a slice that receives a read every other
       cycle holds its fills for 64 cycles, and its full fill buffer stops
       ``bret_ready`` for the whole return port, demand returns included.
     - serious
     - After each completed read a waiting fill gets the next two SRAM
       cycles, so a backlog of both alternates in a four-cycle frame.
     - ``backlog`` (return-port rate and fill wait printed), ``hits``
     - passes, fill and hit in 4.000 cycles
   * - R3-1
     - The top's hold margin is thinner than the gap between the flow's
       extraction and sign-off's. On run ``top-9`` the flow read +2.2 ps at
       FF and sign-off +0.26 ps, on scan hops between the gather and egress
       registers, and sign-off found 18 pins up to 78 ps over the slew limit
       that the flow had met.
     - moderate
     - The repair round reads sign-off's own extraction of the filled top,
       and repairs hold to 5 ps and slew and capacitance with 10% to spare
       (``flow/srf_top/eco.tcl``).
     - top sign-off, ``make flat-timing``
     - ``runs/top-10-signoff-eco.rst``
   * - R3-2
     - Of the top's 3,512 hold buffers, 2,479 sit on ``bret_data`` and 227
       on ``m2s_req``, at the west end of the spine. The port budgets have a
       minimum of 0 ps against the mean clock arrival, and the derates of 5%
       on about 375 ps of tree leave each input about 40 ps short.
     - minor
     - None in this release, because the west end routes with no marker
       and meets timing as it is. The buffers take 205 µm² and 0.23 mW of
       the top's own 10.8 mW. Sign-off allows a port register 62.5 ps from
       the mean arrival and the worst is 16.6 ps from it, so clocking the
       west port registers about 40 ps early from their own branch of the
       tree would remove most of them. The area and power are listed in the
       README to recover after release.
     - top sign-off (``clocks``, ``power``)
     - open, listed
   * - R11-1
     - A west port bit (``bret_data[0]``) clocked 40 ps early at SS gains
       42 ps with the derate against a shortfall of 40 ps, 2 ps under the
       5 ps margin. At FF the advance, the derate and the hold time shrink
       with the tree, and the 8 ps hold uncertainty does not, so the bit
       misses by about 3 ps and its buffers come back.
     - serious
     - The advance is sized at FF and the branch trimmed to 50 to 57 ps
       ahead of the mean at SS, inside the 62.5 ps bound. At FF it lies 26
       to 39 ps ahead on 1.0's slice views and 23 to 37 ps on 1.1's, where
       most ``bret_data`` bits need 31 to 33 ps. The west ports and the
       early edge keep 667 buffers (``runs/top-11-early-clock.rst``) and
       1,159 on the 1.1 slice (``runs/top-12-release-1.1.rst``), against
       2,706 in 1.0 and the target of 300. On the slice with its input
       budgets they keep 1,121 (``runs/top-13-slice-budgets.rst``). Filling
       the band to 59.5 ps, a flop with less hold time and a slower port
       buffer leave one buffer a bit, 536 in all, but bring the return data
       into the west slices under their minimum input delay, so that flow
       is kept as a patch (``runs/top-16-west-ports.rst``). On the slice
       of slice-10 the third approach holds 863 and its return data is
       covered by the budget ECO, but flat hold in shift fails by 2.5 ps
       (``runs/top-19-slice-minimums.rst``). Release 1.2 holds 1,216
       (``runs/release-1.2.rst``), and the build of the mended RTL 1,168
       (``runs/top-21-rtl-mends.rst``).
     - ``make hold-check``, port offsets at SS, TT and FF in the flow, top
       sign-off hold and ``clocks`` (top-13, release 1.2)
     - open, target missed: best figure 863 (patch), 1,168 on the head of
       main
   * - R11-2
     - The parking register (525 bits) and the first request register
       (80 bits) load from the port registers through one mux beside them.
       With the launch 23 to 31 ps earlier at FF, a hop that had about
       20 ps of hold in 1.0 goes to -3 to -11 ps, and the buffers move one
       stage in.
     - serious
     - The registers that the port registers alone load join the early
       group (583 of them), so the first hop out of it is a long one. Its
       worst is ``u_ingress.req_valid[0]`` at +21.4 ps at FF (+18.9 ps on
       the 1.1 slice), and 5 hold buffers sit at the group's edge (8).
       Flat timing on the 1.1 layout holds +2.6 ps at FF, with its worst
       path elsewhere. The return bus into the slices of the west half is
       such a hop too. Its data reaches them 11.1 ps after their mean at FF,
       which sets the slice's minimum input delay for ``ret_data`` at 6 ps,
       and the slice pads those inputs itself
       (``runs/slice-8-input-budgets.rst``). On top-13 the first hop within
       the top has +15.4 ps at FF, and flat timing holds +5.0 ps.
     - hold at FF on the flow's extraction, ``make hold-check``, ``make
       flat-timing`` on top-12 and top-13, top sign-off hold (top-13)
     - fixed
   * - R11-3
     - In shift, a chain that leaves the early group has one hop from an
       early Q to a normal SI that loses the same margin.
     - minor
     - The early flops go last in each chain that holds them, so a chain
       leaves the group only at its scan output. The worst shift hold out
       of the group is +31.9 ps at FF, at ``bret_ready``.
     - shift hold at FF on the flow's extraction, ``make scan-check``
       through every chain of top-13, top sign-off hold in shift (top-13)
     - covered
   * - R11-4
     - A mutant that holds the macro gate's enable high changes no output,
       so the bench cannot catch it.
     - minor
     - No change to the bench. The mutant check sets such a mutant aside
       (none fell on the enable in the slice's draws), and the slice's
       power goal of 17 mW in ``signoff/srf_slice.toml`` fails if the gate
       stays open: the slice without the gate, as in release 1.0, takes
       22.7 mW, and with it 15.45 mW.
     - slice sign-off ``mutants``, ``power`` and ``goals``
     - covered
   * - R11-5
     - Every slice pads its 512 return bits for the west instances: 1,389
       hold buffers a slice, about 11,000 in the block. A minimum input
       delay set from the slice's side would let the top pad only the
       branches that need it.
     - serious
     - Tried with 45 ps in slice-9, the lowest figure at which the slice's
       repair then padded next to none of the bits: the top's repair padded
       only to the slice's view, and the contract (R11-6) failed. The cause
       of the 45 ps was found in slice-10, on ``ret_data[438]`` at FF: the
       flow never gave the layout tool's estimates the extraction rules, so
       after global routing they put the clock tree 16.8 ps later than the
       extraction and the capture behind the line gate 4.7 ps later than the
       reference, and the slice's hold repair also padded ends that met its
       margin (31 failing ends took 393 buffers). Both are fixed; the
       minimums of ``ret_data``, ``req_*``, ``ret_*`` and scan are set from
       the slice's side with the measured margin of 5.9 ps, and the top's
       budget ECO sizes a chain of buffers to each pin's shortfall. A slice
       now holds 22 hold buffers on input paths
       (``runs/slice-10-estimate.rst``, ``runs/top-19-slice-minimums.rst``).
     - ``make slice-hold-path``, ``make slice-input-hold``, ``make
       slice-hold-check``, ``make flat-timing`` with its budget check
       (slice-10, top-19)
     - fixed in release 1.2 (slice-10, top-19, ``runs/release-1.2.rst``):
       22 buffers; release 1.1 has 1,681
   * - R11-6
     - The slice's minimum input delays are a requirement on the top, and
       nothing checked that the top meets them: on top-13 ``cfg_*`` reached
       slice 4 at −3.6 ps against 11 ps.
     - serious
     - Flat timing writes each instance's earliest arrival by group, and
       ``scripts/check_budgets.py`` fails where one is below its group's
       minimum, read from the slice's constraints; its fault case runs in
       CI. ``cfg_*`` takes −38.1 ps, the figure at which the slice pads
       none of its bits. The slice's sign-off configuration bars each
       group's minimum at its figure.
       The top's last stage, a budget ECO in flat timing's frame, buffers
       each slice input pin that arrives under its minimum plus 2 ps: 18
       pins of ``u_slice_4/ret_data`` on top-18, whose earliest return data
       there went from 4.4 ps to 8.3 ps.
     - ``make flat-timing``, ``make budget-check-fault`` (CI), slice
       sign-off ``sdc`` (top-17), budget ECO (top-18)
     - fixed in release 1.2 (top-18, ``runs/release-1.2.rst``): every
       group at every instance at or above its minimum; release 1.1 has
       ``ret_data`` at 4.4 ps against 6 ps

