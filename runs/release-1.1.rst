release-1.1: make signoff from a new checkout, with the release bars
=====================================================================

``make signoff SIGNOFF_OPTIONS=--release THREADS=8 SIGNOFF_JOBS=12`` ran in
a new clone of commit fd9a1b8 with an empty build folder, on a machine of 15
cores and 47 GB. It built both levels to GDS, the top's repair round and its
last hold repair on sign-off's own extraction and constraints included. It
then ran the sign-off command on the slice and then the top with
``--release``, and then the hand-off views and every check of our own. No
other run shared the machine. Beside it ran only two hold-buffer counts on
the routed layouts and one copy of the finished layouts, each under a
minute.

fd9a1b8 builds what cc89378 builds: the commit between them changes only
records and documents. Run top-17 built the same layouts from cc89378, and
this build gave the same figures: the same placed cells, hold buffers,
slack and flat timing.

Time by part
------------

The build started at 20:12:19 and ended at 22:23:54, 2 h 11 min in all.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - Wall time
     - Note
   * - slice: synthesis to GDS, views
     - 1 min
     - 8 threads
   * - top: synthesis to the filled layout
     - 11.5 min
     - 6 threads
   * - sign-off's extraction of the filled top, repair round
     - 20 min
     - ``--only parasitics -j 4``, then ``6_1_eco``
   * - sign-off's slack check of the repaired top, last hold repair, GDS,
       pictures
     - 21 min
     - ``--only slack -j 12``, then ``6_2_hold``
   * - sign-off, ``srf_slice``
     - 7 min
     - ``--release -j 12``
   * - sign-off, ``srf_top``
     - 67 min
     - ``--release -j 12``
   * - hand-off views and own checks
     - 4 min
     -

Verdicts
--------

Both levels passed with the release bars, and each compared its figures
with ``runs/signoff.csv``. The slice's row there is from top-17 (the same
layout), and the top's from top-13 (617351a), which this build's figures
meet within 2%::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS srf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed, 1558 s
    PASS  lvs          7 of 7 items passed, 2659 s
    PASS  drc          3 of 3 items passed, 2757 s
    PASS  clocks       13 of 13 items passed, 3295 s
    PASS  ir           2 of 2 items passed, 3664 s
    PASS  routing      6 of 6 items passed, 4034 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS srf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check was not applicable in the new clone, which has no locked
limits beside it to compare with. ``signoff lock`` in the project's own
checkout passed on the same commit: 0 of 11 locked files missing or
changed.

The project's own checks on the same build::

    VIEWS PASS srf_slice: 11 views
    VIEWS PASS srf_top: 11 views
    SCAN PASS 20 chains of up to 302 flops, 448 bits each, 750 shift cycles at 100 MHz
    SCAN PASS 194 chains of up to 376 flops, 448 bits each, 824 shift cycles at 100 MHz
    TARGETS PASS: 12
    LATENCY PASS
    FLAT PASS: func SS
    FLAT PASS: func FF
    FLAT PASS: shift SS
    FLAT PASS: shift FF
    BUDGET FAIL: ret_data: 1 instance runs below 6 ps, the earliest 4.4 ps (func FF u_slice_4/ret_data[400]), in u_slice_4
    BUDGET FAIL: ret_data: 1 instance runs below 6 ps, the earliest 4.4 ps (shift FF u_slice_4/ret_data[400]), in u_slice_4
    XCHECK PASS control outputs 1110011010
    LINE MAP PASS

Every fault case failed its check, as it must: the hand-off read-back, scan,
targets, hit latency, the reset and line map checks, and the floorplan
tests. So every part passed but flat timing, whose timing passed in all four
runs but whose budget check failed, and ``make signoff`` failed (exit
status 2). The budget check fails on one instance, where the return data reaches
``u_slice_4`` 1.6 ps under the slice's minimum input delay for it. Flat hold
there is met: the slice pads its return data to that minimum with a 12 ps
margin (``runs/top-17-budget-contract.rst``). The miss stood on
``signoff/pending`` as ``budget-contract:srf_top`` until the budget ECO of
run top-18 met it on main (``runs/top-18-budget-eco.rst``).

Flat timing::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  unannotated  unclocked   time s
    func   SS           66.6        0.0       19.9        0.0            1          0     15.7
    func   FF          300.1        0.0        4.1        0.0            1          0     14.7
    shift  SS         4174.8        0.0       19.9        0.0            1          0     14.3
    shift  FF         4525.0        0.0        4.1        0.0            1          0     15.2

Earliest arrival of each group of slice inputs, func mode at FF (shift gives
the same, within 0.1 ps)::

    group       minimum  earliest  at
    req           -15.0      -4.4  func FF u_slice_0/req_key[24]
    ret_data        6.0       4.4  func FF u_slice_4/ret_data[400]
    ret             5.0      10.7  func FF u_slice_0/ret_entry[4]
    bq_ack         16.0      18.9  func FF u_slice_6/bq_ack_entry[5]
    cfg           -38.1      13.1  func FF u_slice_4/cfg_age_limit[2]
    rst_n          29.0      39.1  func FF u_slice_2/rst_n
    gat_ready      68.0      89.9  func FF u_slice_6/gat_ready
    scan           12.0      23.1  func FF u_slice_2/scan_in[17]

Hold buffers (``make hold-check``, ``make slice-hold-check``), both over
their 1.1 targets::

    west ports     1158 buffers     93.81 um2
    early edge        0 buffers      0.00 um2
    HOLD FAIL west ports and early edge: 1158 buffers, at most 300
    input paths    1681 buffers    150.95 um2
    HOLD FAIL input paths: 1681 buffers, at most 100

Figures
-------

Sign-off's figures, against release 1.0 and against the ``--record`` runs
of 617351a (slice-8 and top-13).

.. list-table::
   :header-rows: 1
   :widths: 37 21 21 21

   * - Figure
     - 1.0 (e768639)
     - 617351a
     - 1.1 (fd9a1b8)
   * - slice setup at SS, hold at FF
     - +67.7, +11.0 ps
     - +52.6, +7.3 ps
     - +57.7, +8.4 ps
   * - top setup at SS, hold at FF
     - +87.5, +5.1 ps
     - +93.0, +3.6 ps
     - +85.9, +5.4 ps (both modes)
   * - flat timing, setup at SS, hold at FF
     - +77.5, +4.3 ps
     - +75.7, +5.0 ps
     - +66.6, +4.1 ps
   * - port registers from the mean arrival, slice and top
     - 15.1, 16.6 ps
     - 9.0, 57.4 ps
     - 8.6, 56.2 ps (at most 62.5)
   * - clock skew, slice and top
     - 25.8, 35.0 ps
     - not read
     - 17.1, 82.6 ps
   * - static IR drop, slice and top
     - 0.48%, 1.30%
     - 0.37%, 0.89%
     - 0.37%, 0.89%
   * - power at SS on the workload, slice
     - 22.7 mW
     - 15.35 mW
     - 15.38 mW
   * - power at SS on the workload, top with its slices
     - 192.5 mW
     - 133.7 mW
     - 134.0 mW
   * - placed cells, slice and top
     - 25,938, 52,511
     - 25,454, 50,150
     - 25,533, 49,579
   * - placed cells of the block
     - 260,015
     - 253,782
     - 253,843
   * - hold buffers at the west ports and the early edge
     - 2,706
     - 1,121
     - 1,158
   * - hold buffers on the slice's input paths
     - most of 2,389
     - 1,541
     - 1,681
   * - cells at synthesis, slice and top
     - 20,427, 32,635
     - not read
     - 20,446, 31,989
   * - wire length, top
     - 1,601,800 µm
     - 1,616,980 µm
     - 1,614,011 µm
   * - SLVT share of the chip
     - 0.82%
     - not read
     - 1.44%
   * - hit latency, RTL and final netlists
     - worst 11, workload 10
     - not read
     - worst 11, workload 10

The top's clock skew is larger than 1.0's by design: the early branch
clocks the west port registers ahead of the mean, inside the 62.5 ps bound
on port registers.

The top's hold at sign-off, +5.4 ps in both modes, meets the 1.1 target of
+5 ps, where the flow's own extraction after the last hold repair read
+4.1 ps. The repair asks for 5 ps on sign-off's constraints and SPEF of the
repaired top (``TOP_LAST_HOLD_MARGIN``).

Top record
----------

A release run writes no record, so ``runs/signoff.csv`` kept top-13's row
for the top, which this build's figures meet within 2%. A ``--record`` run
on this build was started after the release run and stopped, since the
budget ECO of run top-18 then changed the top's layout. The row now comes
from top-18's sign-off (``runs/top-18-budget-eco.rst``).

Probe: holding the return data at its minimum in the top's repair
-------------------------------------------------------------------

Two ways to make the top's last hold repair see the slice's minimum input
delays were tried in a layout session on this build's repaired top
(``6_1_eco``), before the repair. Neither is kept:

* A data check (``set_data_check -hold``) from each slice instance's clock
  pin to its input pins, by the slice's mean clock arrival behind the pin
  (110.1 ps at FF, from the routed slice) plus the group's minimum: the
  timer reported only the slice view's own hold check at the pin, even with
  a check of 300 ps, so the repair would not see it.
* ``set_min_delay -to`` a slice input pin: the timer adds its value to the
  view's hold check, whose requirement counts from the top's late clock
  arrival at the slice pin and the view's hold time (83.9 ps at
  ``ret_data[400]``). For ``u_slice_4/ret_data[400]`` the same contract read
  −14 ps in that frame against −1.6 ps in flat timing, which counts from the
  mean of early and late arrivals at the slice's own registers. A margin that
  covers that difference pads bits that flat timing finds in time.

Holding the groups at their minimums therefore needs flat timing's own
frame in the repair: the slices' netlists and SPEF in the repair session,
or an ECO on the pins that flat timing lists, which run top-18 adds as the
top's last stage (``runs/top-18-budget-eco.rst``).

Second DRC draw
---------------

A second draw of the DRC deck's windows (``--only drc --seed 2``) ran on
the same build at both levels, after the release run, beside other runs.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Level
     - Seed 2
     - Result
   * - ``srf_slice``
     - 36 of 117 windows
     - PASS, no violation, 16,866 markers in the 10 rules that stock blocks
       break too (7 min at ``-j 3``)
   * - ``srf_top``
     - 314 of 1,568 windows
     - PASS, no violation, 268,197 markers in the 15 rules that stock
       blocks break too (44 min at ``-j 4``)

How many of these windows the first draw had read as well was not counted,
so the number of distinct windows checked on this build is not known: at
least 36 of the slice's and 314 of the top's, at most 72 and 628.

Not run or not judged
---------------------

* The DRC deck reads a sample of each layout's windows: 36 of the slice's
  117 and 314 of the top's 1,568 in each of the two draws.
* The memory macro is a black box in DRC and LVS, and its timing is a
  typical view at every corner.
* The budget contract fails at ``u_slice_4`` (above).
