Release 1.0
===========

Release 1.0 is commit e768639. It holds the frozen RTL (758c838), the
testbench and models, the constraints of both modes, the layout flow of
both levels with the top's repair round on sign-off's extraction, and the
hand-off rules. Its figures come from one ``make signoff`` from a clean
checkout of that commit, recorded in ``runs/release-1.0.rst``.

The design is signed off. The ``make signoff`` run gave SIGNOFF PASS at
``srf_slice`` and at ``srf_top``, and every check of our own passed on the
same build. Both levels then passed their release runs (``signoff run
--release``) on that build, with the record compared.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - ``make signoff`` (``--record``)
     - ``signoff run --release``
   * - ``srf_slice``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed, record compared (19 of 19)
   * - ``srf_top``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed, record compared (19 of 19)

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Target
     - Limit
     - Release build
   * - hit latency
     - at most 11 cycles
     - worst 11 in the ``hits`` run, 10 in the workload, on the RTL and on
       both levels' final netlists
   * - DRS lines, M2S requests per cycle
     - at least 1.0
     - 1.000, 1.000
   * - fill and hit per slice
     - every 4 cycles
     - 4.000 cycles
   * - slack, slice
     - not negative
     - setup +67.7 ps at SS, hold +11.0 ps at FF
   * - slack, top
     - not negative
     - setup +87.5 ps at SS, hold +5.1 ps at FF
   * - flat timing
     - not negative
     - setup +77.5 ps at SS, hold +4.3 ps at FF, in both modes
   * - static IR drop
     - 1.0% slice, 1.5% top
     - 0.48%, 1.30%
   * - power at SS
     - none set
     - 22.7 mW a slice, 192.5 mW for the top with its slices
   * - partition utilization
     - 52%
     - 52.04% at the floorplan, 56.35% routed
   * - channels
     - at most 12 µm
     - 10.0 µm, all six
   * - SLVT share
     - at most 28%
     - 0.82% of the chip (slice 0.61%, top 1.62%)
   * - scan
     - chains of at most 400 flops
     - 20 chains of at most 302 flops a slice, 194 chains of at most 376 flops in all, every one shifts
   * - withdrawn 64x256 shape
     - none
     - none in 6 netlists, the hand-off copies included

Views
-----

``make handoff`` builds the views of both levels into ``build/handoff/``
from the routed layouts, and ``make handoff-check`` reads each one back
against them (:doc:`integration`). None is committed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``srf_top.gds``, ``srf_slice.gds``
     - final layouts, the top's with every slice merged in
   * - ``srf_top.lef``, ``srf_slice.lef``
     - abstracts
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing models, one layout session a corner
   * - ``LEVEL.v``
     - final netlists
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - extracted wires
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as signed off

The memory macro has a typical timing view only, which every corner reads,
and an empty GDS, which sign-off takes as a black box. Every figure that
rests on the memory's timing or layout is therefore an estimate: the
slice's SS and FF timing near the macro pins, the memory's share of power
(22.7 mW a slice, mostly the macros), and DRC and LVS inside the macro
outlines, which nothing checks.

Open items
----------

Nothing is on ``signoff/pending``. These items stand open, each with its
figure and cause:

* 2,479 hold buffers on ``bret_data`` and 227 on ``m2s_req`` at the west
  ports take 205 µm² and 0.23 mW, against a minimum budget of 0 ps at the
  mean clock arrival with 5% derates on about 375 ps of tree (R3-2 in
  :doc:`design_review`). An earlier branch of the tree for those registers
  would recover most of it.
* About 2,780 nets cross the spine's worst cut against the plan's 1,710
  (DR-9). Detailed routing ends with no marker.
* The block has about 260,000 placed cells against the plan's 216,000
  (:doc:`spec`, first estimates).
* Figures that rest on the memory's typical-only timing view or its empty
  GDS are estimates, as listed above.
* The sign-off command's DRC reads a sample of windows. With a second draw
  (``--seed 2``) on the same build, 60 of the slice's 117 windows and
  about 438 of the top's 1,568 have been checked, with no violation in
  either draw (``runs/release-1.0.rst``).

Release 1.1, in progress
========================

Release 1.1 recovers power and area without a change of function, ports,
hit latency, throughput, outline or locked limits. It adds a clock gate
ahead of each slice's four macros, which the macro's Liberty charges on
every clock edge, and clocks the west port registers of the top from an
early branch of the tree, so that their inputs need fewer hold buffers. The
slice's minimum input delays now come from flat timing of the block, its
scan chains are ordered by clock leaf once the tree is built, and the top
gets a last hold repair on the constraints that sign-off wrote. Both levels
have sign-off runs with ``--record`` on the build of commit 617351a. It
is not released: the release runs have not been made.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Figure
     - 1.0
     - 1.1 target
     - 1.1
   * - slice power at SS on the workload
     - 22.7 mW
     - at most 17 mW
     - 15.35 mW (``runs/slice-8-input-budgets.rst``)
   * - block power at SS on the workload
     - 192.5 mW
     - at most 150 mW
     - 133.7 mW, each slice at 15.35 mW (``runs/top-13-slice-budgets.rst``)
   * - hold buffers at the west ports and the early edge
     - 2,706
     - at most 300
     - 1,121, missed
   * - hold buffers a slice on input paths
     - most of 2,389
     - at most 100
     - 1,541, missed
   * - slice placed cells
     - 25,938
     - at most 25,938
     - 25,454
   * - top hold at FF
     - +5.1 ps
     - at least +5 ps
     - +5.1 ps in functional mode, +3.6 ps in shift (missed)
   * - port registers from the mean arrival
     - 15.1 / 16.6 ps
     - at most 62.5 ps
     - slice 9.0 ps, top 57.4 ps
   * - slice setup and hold
     - +67.7, +11.0 ps
     - not negative
     - +52.6, +7.3 ps
   * - flat timing, setup at SS and hold at FF
     - +77.5, +4.3 ps
     - not negative
     - +75.7, +5.0 ps in both modes
   * - sign-off
     - SIGNOFF PASS, release runs
     - SIGNOFF PASS from one clean ``make signoff``, then ``--release``
     - slice SIGNOFF PASS, top SIGNOFF PASS, with ``--record``; release runs
       not made

Open items of 1.1:

* ``make signoff`` from a clean checkout with ``--record`` and
  ``signoff run --release`` at both levels.
* Top hold in shift mode at FF, +3.6 ps against at least +5 ps: the last
  hold repair asks for 1 ps on sign-off's constraints.
* The west ports' target, missed after three approaches: the branch gains
  only 25 to 37 ps at FF while it is held inside the 62.5 ps bound at SS
  (R11-1 in :doc:`design_review`). The best, 536 buffers, brings the return
  data into the west slices under their minimum input delay and is kept as
  a patch (``runs/top-16-west-ports.rst``).
* The slice's input paths keep 1,541 hold buffers against 100, 1,389 of them
  on the return data that the early branch launches.
* On top-13 ``cfg_*`` reaches slice 4 under its minimum input delay, with
  +91.4 ps of hold behind it in flat timing.
* The slice's equivalence proof in CI runs with the checker's control rule
  off since the gate was added (``tools/README.rst``).
