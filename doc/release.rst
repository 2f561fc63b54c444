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
early branch of the tree, so that their inputs keep hold without buffers.
It is not released: the top has not been signed off on it, and the release
runs have not been made.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Figure
     - 1.0
     - 1.1 target
     - 1.1 so far
   * - slice power at SS on the workload
     - 22.7 mW
     - at most 17 mW
     - 15.45 mW, slice sign-off PASS (``runs/slice-7-macro-gate.rst``)
   * - block power at SS on the workload
     - 192.5 mW
     - at most 150 mW
     - 134.7 mW, each slice at 15.45 mW (top sign-off ``power`` alone,
       ``runs/top-12-release-1.1.rst``)
   * - hold buffers at the west ports and the early edge
     - 2,706
     - at most 300
     - 1,159, missed (``runs/top-12-release-1.1.rst``)
   * - top hold at FF
     - +5.1 ps
     - at least +5 ps
     - +5.1 ps, setup +94.7 ps (top sign-off ``slack`` alone, after the
       repair round on sign-off's extraction)
   * - slice setup and hold
     - +67.7, +11.0 ps
     - not negative
     - +74.6, +10.3 ps
   * - flat timing, setup at SS and hold at FF
     - +77.5, +4.3 ps
     - not negative
     - +80.1, +2.6 ps

Open items of 1.1:

* The top's whole sign-off run on the 1.1 layout, its repair round on
  sign-off's extraction, and then ``make signoff`` from a clean checkout
  with ``--record`` and ``signoff run --release`` at both levels.
* The west ports' target, missed on the first approach: the branch gains
  only 23 to 37 ps at FF while it is held inside the 62.5 ps bound at SS
  (R11-1 in :doc:`design_review`).
* The 1.1 slice's area grew by 156 µm² (3.6%), mostly hold buffers on the
  ``ret_data`` inputs, and the top's early branch left three leaf buffers of
  the tree with no load.
* The slice's equivalence proof in CI runs with the checker's control rule
  off since the gate was added (``tools/README.rst``).
