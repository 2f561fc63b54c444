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

Release 1.1
===========

Release 1.1 is commit fd9a1b8. It recovers power and area without a change
of function, ports, hit latency, throughput, outline or locked limits:

* a clock gate ahead of each slice's four macros, which the macro's
  Liberty charges on every clock edge (``runs/slice-7-macro-gate.rst``);
* an early branch of the top's tree for the west port registers, so that
  their inputs need fewer hold buffers (``runs/top-11-early-clock.rst``);
* minimum input delays of the slice by group of inputs, taken from flat
  timing of the block (``cfg_*`` from the slice's side), and scan chains
  ordered by clock leaf
  (``runs/slice-8-input-budgets.rst``, ``runs/top-17-budget-contract.rst``);
* a last hold repair of the top on sign-off's own constraints and SPEF,
  asking for 5 ps in both modes (``runs/top-13-slice-budgets.rst``);
* a check in flat timing that every instance's earliest arrival at each
  group of slice inputs is at least the group's minimum.

Its figures come from one ``make signoff`` with the release bars
(``SIGNOFF_OPTIONS=--release``) in a new clone of that commit with an empty
build folder, recorded in ``runs/release-1.1.rst``.

The design is signed off: the run gave SIGNOFF PASS at ``srf_slice`` and at
``srf_top`` with the release bars, each with its record compared. Every
check of our own passed on the same build but one: flat timing's budget
check, where the return data reaches one slice instance 1.6 ps under its
minimum input delay. So ``make signoff`` failed, and that miss is listed
below.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - ``make signoff SIGNOFF_OPTIONS=--release``
   * - ``srf_slice``
     - SIGNOFF PASS, 28 passed, record compared (19 of 19)
   * - ``srf_top``
     - SIGNOFF PASS, 29 passed, record compared (19 of 19)

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Target
     - Limit
     - 1.0
     - 1.1
   * - hit latency
     - at most 11 cycles
     - worst 11, workload 10
     - worst 11 in the ``hits`` run, 10 in the workload, on the RTL and on
       both levels' final netlists
   * - DRS lines, M2S requests per cycle
     - at least 1.0
     - 1.000, 1.000
     - 1.000, 1.000
   * - fill and hit per slice
     - every 4 cycles
     - 4.000 cycles
     - 4.000 cycles
   * - slack, slice
     - not negative
     - +67.7, +11.0 ps
     - setup +57.7 ps at SS, hold +8.4 ps at FF
   * - slack, top
     - not negative
     - +87.5, +5.1 ps
     - setup +85.9 ps at SS, hold +5.4 ps at FF in both modes
   * - top hold at FF (1.1 target)
     - at least +5 ps
     - +5.1 ps
     - +5.4 ps
   * - flat timing
     - not negative
     - +77.5, +4.3 ps
     - setup +66.6 ps at SS, hold +4.1 ps at FF, in both modes
   * - slice minimum input delays at every instance
     - each group's minimum
     - not checked
     - met but for ``ret_data`` at ``u_slice_4``: 4.4 ps against 6 ps (missed)
   * - port registers from the mean arrival
     - at most 62.5 ps
     - 15.1, 16.6 ps
     - slice 8.6 ps, top 56.2 ps
   * - static IR drop
     - 1.0% slice, 1.5% top
     - 0.48%, 1.30%
     - 0.37%, 0.89%
   * - slice power at SS on the workload (1.1 target)
     - at most 17 mW
     - 22.7 mW
     - 15.38 mW
   * - block power at SS on the workload (1.1 target)
     - at most 150 mW
     - 192.5 mW
     - 134.0 mW
   * - slice placed cells (1.1 target)
     - at most 25,938
     - 25,938
     - 25,533
   * - hold buffers at the west ports and the early edge (1.1 target)
     - at most 300
     - 2,706
     - 1,158 (missed)
   * - hold buffers on a slice's input paths (1.1 target)
     - at most 100
     - most of 2,389
     - 1,681 (missed)
   * - partition utilization
     - 52%
     - 52.04% at the floorplan
     - 52.04% at the floorplan, 56.35% routed
   * - channels
     - at most 12 µm
     - 10.0 µm
     - 10.0 µm, all six
   * - SLVT share
     - at most 28%
     - 0.82%
     - 1.44% of the chip (slice 1.22%, top 2.34%)
   * - scan
     - chains of at most 400 flops
     - 194 chains, at most 376
     - 20 chains of at most 302 flops a slice, 194 chains of at most 376 flops
       in all, every one shifts
   * - withdrawn 64x256 shape
     - none
     - none
     - none in 6 netlists, the hand-off copies included

The block has 253,843 placed cells (eight slices of 25,533 and the top's
49,579), against 260,015 in 1.0. Views are built and read back as in 1.0
(``make handoff handoff-check``, 11 views a level, both passed).

Open items of 1.1
-----------------

* **Return data under its minimum at one slice.** Flat timing's budget
  check fails: ``ret_data`` reaches ``u_slice_4`` at 4.4 ps after the mean
  clock arrival of its registers at FF, against the slice's minimum of 6 ps.
  Flat hold is met (+4.1 ps), since the slice pads the return data to its
  minimum with a 12 ps margin. The top's last hold repair pads to the
  slice's view, which does not carry the minimum, and two ways of giving
  it the minimum in the view's frame were tried and not kept
  (``runs/release-1.1.rst``). On main after 1.1 a budget ECO of the top, in
  flat timing's own frame, meets it with 18 buffers
  (``runs/top-18-budget-eco.rst``); it is in no release yet.
* **Hold buffers at the west ports** (target 300): 1,158. The early branch
  gains only 25 to 37 ps at FF while it is held inside the 62.5 ps bound at
  SS (R11-1 in :doc:`design_review`). The best of three approaches, 536, is
  kept as a patch (``runs/top-16-west-ports.rst``), since it brings the
  return data into the west slices earlier than their minimum.
* **Hold buffers on the slice's input paths** (target 100): 1,681 a slice,
  1,445 of them on ``ret_data``, which the early branch launches into the
  west slices. A minimum set from the slice's side (45 ps) left 9, but the
  top then delivered the return data far under it
  (``runs/slice-9-return-budget.rst``, R11-5).
* About 2,780 nets cross the spine's worst cut against the plan's 1,710
  (DR-9); detailed routing ends with no marker.
* The block has 253,843 placed cells against the plan's 216,000.
* Figures that rest on the memory's typical-only timing view or its empty
  GDS are estimates, as in 1.0.
* The slice's equivalence proof in CI runs with the checker's control rule
  off since the macros' clock gate was added (``tools/README.rst``).
  Sign-off's own ``equiv`` check passes on the final slice.
* The DRC deck reads a sample of windows: 36 of the slice's 117 and 314 of
  the top's 1,568 in the release run's draw, and as many in a second draw
  (``--seed 2``) on the same build, both with no violation. The windows that
  the two draws share were not counted.

Release 1.2
===========

Release 1.2 is commit 9e615eb. It keeps release 1.1's function, ports, hit
latency, throughput, outline and locked limits, and changes the layout flow
in three places:

* the slice's router estimates follow the extraction rules, and the slice's
  hold repair pads only the ends that miss its margin; the return data,
  requests, return tags and scan inputs take their minimum input delay from
  the routed slice with a margin of 5.9 ps (``runs/slice-10-estimate.rst``,
  R11-5 in :doc:`design_review`);
* the top's last stage, ``6_3_budget``, gives each slice input pin that flat
  timing finds under its group's minimum a chain of buffers sized to its
  shortfall (``runs/top-18-budget-eco.rst``,
  ``runs/top-19-slice-minimums.rst``);
* the same stage puts a buffer back at each input port whose buffer a setup
  repair merged into a gate (``runs/top-20-port-buffer.rst``).

Its figures come from one ``make signoff`` with the release bars
(``SIGNOFF_OPTIONS=--release``) in a new clone of that commit with an empty
build folder and the locked limits beside it, recorded in
``runs/release-1.2.rst``.

The design is signed off: the run gave SIGNOFF PASS at ``srf_slice`` and at
``srf_top`` with the release bars, each with its lock check applied and its
record compared, and every check of our own passed on the same build, flat
timing's budget check included. ``make signoff`` ended with status 0. One
target stays missed, hold buffers at the west ports, and is listed below.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - ``make signoff SIGNOFF_OPTIONS=--release``
   * - ``srf_slice``
     - SIGNOFF PASS, 29 passed, lock applied, record compared (19 of 19)
   * - ``srf_top``
     - SIGNOFF PASS, 30 passed, lock applied, record compared (19 of 19)

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Target
     - Limit
     - 1.1
     - 1.2
   * - hit latency
     - at most 11 cycles
     - worst 11, workload 10
     - worst 11 in the ``hits`` run, 10 in the workload, on the RTL and on
       both levels' final netlists
   * - DRS lines, M2S requests per cycle
     - at least 1.0
     - 1.000, 1.000
     - 1.000, 1.000
   * - fill and hit per slice
     - every 4 cycles
     - 4.000 cycles
     - 4.000 cycles
   * - slack, slice
     - not negative
     - +57.7, +8.4 ps
     - setup +62.7 ps at SS, hold +5.9 ps at FF
   * - slack, top
     - not negative
     - +85.9, +5.4 ps
     - setup +77.5 ps at SS, hold +5.2 ps at FF in both modes
   * - top hold at FF, func and shift (1.1 and 1.2 target)
     - at least +5 ps
     - +5.4, +5.4 ps
     - +5.2, +5.2 ps
   * - flat timing
     - not negative
     - +66.6, +4.1 ps
     - setup +61.9 ps at SS, hold +4.3 ps at FF, in both modes
   * - slice minimum input delays at every instance (1.2 target: in the
       release run)
     - each group's minimum
     - missed at ``u_slice_4``, ``ret_data`` 4.4 against 6 ps
     - met by every group at every instance; ``ret_data`` 32.9 against
       30.8 ps
   * - port registers from the mean arrival
     - at most 62.5 ps
     - slice 8.6 ps, top 56.2 ps
     - slice 12.3 ps, top 56.3 ps
   * - static IR drop
     - 1.0% slice, 1.5% top
     - 0.37%, 0.89%
     - 0.31%, 0.87%
   * - slice power at SS on the workload
     - at most 17 mW
     - 15.38 mW
     - 15.03 mW
   * - block power at SS on the workload
     - at most 150 mW
     - 134.0 mW
     - 131.2 mW
   * - slice placed cells
     - at most 25,938
     - 25,533
     - 23,206
   * - placed cells of the block (1.2 target)
     - fewer than main's 253,861
     - 253,843
     - 235,870
   * - hold buffers on a slice's input paths (1.2 target)
     - at most 100
     - 1,681 (missed)
     - 22
   * - hold buffers at the west ports and the early edge
     - at most 300
     - 1,158 (missed)
     - 1,216 (missed)
   * - partition utilization
     - 52%
     - 52.04% at the floorplan, 56.35% routed
     - 52.04% at the floorplan, 54.10% routed
   * - channels
     - at most 12 µm
     - 10.0 µm, all six
     - 10.0 µm, all six
   * - SLVT share
     - at most 28%
     - 1.44% of the chip
     - 0.83% of the chip (slice 0.56%, top 1.84%)
   * - scan
     - chains of at most 400 flops
     - 20 a slice of at most 302, 194 of at most 376
     - 20 chains of at most 302 flops a slice, 194 chains of at most 376
       flops in all, every one shifts
   * - withdrawn 64x256 shape
     - none
     - none in 6 netlists
     - none in 6 netlists, the hand-off copies included
   * - release run (1.2 target)
     - one clean ``make signoff`` with ``--release``
     - status 2 (budget check)
     - SIGNOFF PASS at both levels, lock applied, every own check passing,
       status 0

The block has 235,870 placed cells (eight slices of 23,206 and the top's
50,222), against 253,843 in 1.1. Views are built and read back as before
(``make handoff handoff-check``, 11 views a level, both passed).

Open items of 1.2
-----------------

* **Hold buffers at the west ports** (target 300): 1,216, 1,155 at the west
  ports and 61 at the early edge. The early branch gains only 25 to 37 ps
  at FF while it is held inside the 62.5 ps bound at SS (R11-1 in
  :doc:`design_review`). The best figure, 863, comes from the third
  approach, which fails flat hold in shift at FF by 2.5 ps and stays a patch
  (``runs/top-16-west-ports.rst``, ``runs/top-19-slice-minimums.rst``).
  Listed on ``signoff/pending``.
* About 2,780 nets cross the spine's worst cut against the plan's 1,710
  (DR-9); detailed routing ends with no marker.
* The block has 235,870 placed cells against the plan's 216,000.
* Figures that rest on the memory's typical-only timing view or its empty
  GDS are estimates, as in 1.0.
* The slice's equivalence proof in CI runs with the checker's control rule
  off (``tools/README.rst``). Sign-off's own ``equiv`` check passes on the
  final slice.
* The slice's mutant draw keeps one survivor in control logic, which is not
  visible at the ports (:doc:`verification`).
* The DRC deck reads a sample of windows: 36 of the slice's 117 and 314 of
  the top's 1,568 in the release run's draw, and as many in a second draw
  (``--seed 2``) on the same build, both with no violation. The windows that
  the two draws share were not counted.
