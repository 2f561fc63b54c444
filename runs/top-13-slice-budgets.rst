top-13: the top on the slice with input budgets, and its sign-off
=================================================================

Run ``base`` builds the top from synthesis on the views of the slice of
``slice-8``, whose minimum input delays come from flat timing and whose
chains are ordered by clock leaf. The flow is that of top-12 with two
changes: the tree step removes the clock buffers that the early branch
leaves without a load (three leaf buffers), and a last hold repair reads
sign-off's own constraints (stage ``6_2_hold``, below). The repair round
ran on sign-off's extraction of the filled top, as the flow does by
default. Synthesis to the filled top took 38 minutes on six threads, and
the repair round and the GDS 10 more.

The new views ask more hold at the slice inputs that the slice no longer
pads, and the top's repairs added no buffer for them: ``make hold-check``
finds none on the paths from the early group into a slice. Flat timing
finds every group of slice inputs at or after its minimum delay but
``cfg_*`` (−3.6 ps at FF against 11 ps), behind which the aging compare
leaves +91.4 ps of hold (``doc/integration.rst``).

Results
-------

Figures from the flow's last reports on its own extraction, the hold
buffers from ``make hold-check``, flat timing from ``make flat-timing`` and
the offsets from ``scripts/port_offsets.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - top-12
     - top-13 (``6_2_hold``)
   * - setup WNS at SS, func (repair round)
     - +84.1 ps
     - +91.2 ps
   * - hold WNS at FF, func and shift
     - +5.0, +5.0 ps
     - +5.0, +5.0 ps
   * - west port registers ahead of the mean, SS
     - 53.4 to 58.5 ps
     - 53.8 to 60.3 ps
   * - the same, TT
     - 36.3 to 43.3 ps
     - 36.4 to 45.1 ps
   * - the same, FF
     - 24.0 to 37.2 ps
     - 25.1 to 37.1 ps
   * - first hop out of the group, hold at FF
     - +18.9 ps
     - +15.4 ps (``u_ingress.req_valid[1]``)
   * - hold buffers: west ports, early edge
     - 1,151, 8
     - 1,113, 8
   * - hold buffers: scan, elsewhere
     - 220, 156
     - 207, 263
   * - hold buffers in all
     - 1,535
     - 1,591
   * - flat timing, setup at SS, hold at FF (func and shift)
     - +80.1, +2.6 ps
     - +75.7, +5.0 and +5.0 ps
   * - drivers without parasitics in flat timing
     - 5
     - 1 (the unused adder carry ``_43067_/CON``)
   * - global-route overflow, router markers, wiring faults
     - 362 tracks, 0, 0
     - 153 tracks, 0, 0
   * - design area
     - 94,001 µm²
     - 93,956 µm²

Of the buffers elsewhere, 117 sit on the gather paths from the slices of
columns 0 and 1 into ``u_gather_column1``, and 108 on the AXI4-Lite inputs
into ``u_regs``. ``make hold-check`` fails at the 1.1 target::

    west ports     1113 buffers     82.42 um2
    early edge        8 buffers      0.61 um2
      west ports:   993  bret_data -> u_return/D
      west ports:   108  m2s_req -> u_ingress/D
    HOLD FAIL west ports and early edge: 1121 buffers, at most 300

Sign-off of the repair round
----------------------------

``signoff run signoff/srf_top.toml --record -j 10`` on the layout of the
repair round (``6_1_eco``) passed every check it reached before the slack
check but one item of it, which missed by 0.22 ps::

    PASS  drc          3 of 3 items passed, 3444 s
    PASS  ir           2 of 2 items passed, 4850 s
    FAIL  slack        35 of 36 items passed, 5400 s
          fail hold/shift/FF: -0.000226 ns (at least 0), scan_in[166] to u_throttle.core_age_limit[6]$_DFF_P_/SI; 1 of 30340 endpoints miss, by 0.000226 ns in all

The repair round had left that path at +5.9 ps in its own analysis, on the
same SPEF. Sign-off counts the port budgets from the register nearest the
mean of the one corner that it loads, and chose one whose early arrival is
237.2 ps at FF, where the flow's sessions of two corners chose one at
243.3 ps. A session of the layout tool that reads sign-off's written
constraints (``timing/shift/FF/effective.sdc``) and SPEF gives the same
−0.22 ps.

Last hold repair
----------------

Stage ``6_2_hold`` (``flow/srf_top/hold_eco.tcl``, ``make top-hold``) reads
those constraints of each mode at FF and sign-off's SPEF, and repairs what
misses there to 1 ps. Its input is sign-off's slack check on the repaired
top, which the rule runs itself. In this run it took the files of the whole
sign-off run above, which timed the same layout, in place of a second run
of the slack check. It added two hold buffers and rerouted them with no
marker::

    6_2_before func_FF  hold      2.2
    6_2_before shift_FF hold     -0.2
    [INFO RSZ-0032] Inserted 2 hold buffers.
    router markers left: 0
    6_2_hold func_FF  hold      5.0
    6_2_hold shift_FF hold      5.0

Sign-off
--------

``signoff run signoff/srf_top.toml --record -D layout=final2 -j 12`` on the
layout of ``6_2_hold`` (streamed to a folder of its own, ``final2``, while
the run above still read ``final``; the two folders' files are the same):
SIGNOFF PASS, 29 passed, 124 minutes. It wrote the top's rows of
``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 2827 s
    PASS  slack        36 of 36 items passed, 3779 s
    PASS  power        3 of 3 items passed, 4337 s
          note: each srf_slice counts with the 15.35 mW of its own run
    PASS  clocks       13 of 13 items passed, 6543 s
    PASS  ir           2 of 2 items passed, 7433 s
    figures: ... power_mw=133.68 period_ns=1.25 setup_slack_ns=0.092973 hold_slack_ns=0.003553 ...
    SIGNOFF PASS srf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0
     - top-13
   * - block power at SS on the workload
     - 192.5 mW
     - 133.7 mW (122.8 mW in the slices)
   * - setup WNS at SS
     - +87.5 ps
     - +93.0 ps
   * - hold WNS at FF, func and shift
     - +5.1 ps
     - +5.1, +3.6 ps
   * - port registers from the mean arrival
     - 16.6 ps
     - 57.4 ps
   * - static IR drop
     - 1.30%
     - 0.89%
   * - placed cells of the top
     - 52,511
     - 50,150
   * - cell area of the top
     - 8,151 µm²
     - 8,001 µm²

After the run, ``make hold-check``, ``make flat-timing``, ``make
scan-check`` (194 chains shift), ``make handoff handoff-check`` (11 views a
level), ``make target-check`` and ``make latency-check`` passed on this
layout, but ``make hold-check``, which fails at the 1.1 target.

What is open
------------

* Hold in shift mode at FF is +3.6 ps at sign-off, under the 1.1 target of
  at least +5 ps (functional mode +5.1 ps). The last hold repair asks for
  1 ps on sign-off's constraints; a margin of 5 ps there would meet it.
* The west ports and the early edge keep 1,121 hold buffers against 300.
* ``cfg_*`` reaches slice 4 under its minimum input delay, with +91.4 ps of
  hold behind it.
* The last hold repair took its input from the whole sign-off run of
  ``6_1_eco`` in this run, not from the slack check that its rule runs.
