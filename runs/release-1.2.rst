release-1.2: make signoff from a new clone, with the release bars and the lock check
===================================================================================

``make signoff SIGNOFF_OPTIONS=--release THREADS=8 SIGNOFF_JOBS=12`` ran in
a new clone of commit 9e615eb with an empty build folder, on a machine of 15
cores and 47 GB, with the locked limits beside the clone, so that the
sign-off command's lock check applied at both levels. It built both levels
to GDS, the top's repair round, its last hold repair on sign-off's own
extraction and constraints, and its budget ECO with the port-buffer step
included. It then ran the sign-off command on the slice and then the top
with ``--release``, and then the hand-off views and every check of our own.
Nothing else ran on the machine during the run. ``make hold-check``,
``make slice-hold-check`` and a second DRC draw ran after it on the same
build.

9e615eb builds what bd41d0b builds: the commit between them changes only
records and documents. The release build matches the build of run top-20
byte for byte in the slice's DEF and the top's DEF of every stage compared
(``3_4_placed``, ``4_1_cts``, ``5_3_fill``, ``6_3_budget``); the top's GDS
files differ, and their DEFs do not.

Time by part
------------

The build started at 08:41:24 and ended at 11:19:02, 2 h 38 min in all.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - Wall time
     - Note
   * - slice: synthesis to GDS, views
     - 1 min
     - 8 threads
   * - top: synthesis and placement
     - 2 min
     - 6 and 8 threads
   * - top: clock tree (``4_1_cts``)
     - 34 min
     - the early branch's trim
   * - top: global and detailed routing, fill
     - 8.5 min
     -
   * - sign-off's extraction of the filled top, repair round
     - 19 min
     - ``--only parasitics -j 4``, then ``6_1_eco``
   * - sign-off's slack check of the repaired top, last hold repair
     - 19 min
     - ``--only slack -j 12``, then ``6_2_hold``
   * - flat timing of ``6_2_hold``, budget ECO and port buffers, GDS,
       pictures
     - 2 min
     - ``6_3_budget``
   * - sign-off, ``srf_slice``
     - 7.5 min
     - ``--release -j 12``
   * - sign-off, ``srf_top``
     - 62 min
     - ``--release -j 12``
   * - hand-off views and own checks
     - 4 min
     -

Verdicts
--------

Both levels passed with the release bars, the lock check applied, and each
compared its figures with ``runs/signoff.csv`` (the slice's row from
slice-10, the top's from top-20). ``make signoff`` ended with status 0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=4050.7 wire_length_um=2.1385e+05 power_mw=15.028 period_ns=1.25
        setup_slack_ns=0.062725 hold_slack_ns=0.00594 timed_endpoints=26098 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS srf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1219 s
            note: the deck ran on 314 of the die's 1568 windows; --seed draws others
    PASS  electrical   13 of 13 items passed, 1653 s
    PASS  slack        36 of 36 items passed, 1657 s
    PASS  power        3 of 3 items passed, 2470 s
    PASS  ir           2 of 2 items passed, 3543 s
    PASS  routing      6 of 6 items passed, 3736 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=31943 ... cell_area_um2=8018.3 wire_length_um=1.6312e+06 power_mw=131.16
        period_ns=1.25 setup_slack_ns=0.077501 hold_slack_ns=0.005207 timed_endpoints=62332 ...
    SIGNOFF PASS srf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make status 0

The slice's mutant check keeps one survivor in control logic, ``write_second``
stuck at 0 in the hold term of ``u_staging.credit_owed`` (95% of the control
draw caught, against 70%). The change is not visible at the ports
(``doc/verification.rst``, the staging scheduler).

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
    BUDGET PASS: every instance's earliest arrival at each group is at or above its minimum
    BUDGET PASS: every instance's earliest arrival at each group is at or above its minimum
    XCHECK PASS control outputs 1110011010
    LINE MAP PASS

Every fault case failed its check, as it must: the hand-off read-back, scan,
targets, hit latency, the reset and line map checks, and the floorplan
tests.

Flat timing::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  unannotated  unclocked   time s
    func   SS           61.9        0.0       27.2        0.0            4          0     14.3
    func   FF          299.2        0.0        4.3        0.0            4          0     13.3
    shift  SS         4171.2        0.0       26.1        0.0            4          0     12.8
    shift  FF         4529.4        0.0        4.3        0.0            4          0     12.9

Earliest arrival of each group of slice inputs, func mode at FF (shift gives
the same but for scan at 32.3 ps)::

    group       minimum  earliest  at
    req            17.2      19.8  func FF u_slice_0/req_tag[14]
    ret_data       30.8      32.9  func FF u_slice_0/ret_data[142]
    ret            10.1      23.3  func FF u_slice_0/ret_entry[1]
    bq_ack         16.0      32.8  func FF u_slice_5/bq_ack_entry[0]
    cfg           -38.1      11.6  func FF u_slice_4/cfg_age_limit[1]
    rst_n          29.0      45.8  func FF u_slice_6/rst_n
    gat_ready      68.0      83.9  func FF u_slice_1/gat_ready
    scan           29.4      32.1  func FF u_slice_1/scan_in[15]

Hold buffers after the run (``make hold-check``, ``make slice-hold-check``)::

    west ports     1155 buffers     88.43 um2
    early edge       61 buffers      5.21 um2
    HOLD FAIL west ports and early edge: 1216 buffers, at most 300
    input paths      22 buffers      1.60 um2
    HOLD PASS input paths: 22 buffers, at most 100

Figures
-------

Sign-off's figures and the own checks', against release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1 (fd9a1b8)
     - 1.2 (9e615eb)
   * - slice setup at SS, hold at FF
     - +57.7, +8.4 ps
     - +62.7, +5.9 ps
   * - top setup at SS, hold at FF (func, shift)
     - +85.9, +5.4, +5.4 ps
     - +77.5, +5.2, +5.2 ps
   * - flat timing, setup at SS, hold at FF
     - +66.6, +4.1 ps
     - +61.9, +4.3 ps
   * - flat timing's budget check
     - fail (``ret_data`` at ``u_slice_4``, 4.4 against 6 ps)
     - pass, every group at every instance
   * - port registers from the mean arrival, slice and top
     - 8.6, 56.2 ps
     - 12.3, 56.3 ps
   * - clock skew, slice and top
     - 17.1, 82.6 ps
     - 19.4, 76.6 ps
   * - static IR drop, slice and top
     - 0.37%, 0.89%
     - 0.31%, 0.87%
   * - power at SS on the workload, slice; top with its slices
     - 15.38; 134.0 mW
     - 15.03; 131.2 mW
   * - placed cells, slice and top
     - 25,533, 49,579
     - 23,206, 50,222
   * - placed cells of the block
     - 253,843
     - 235,870
   * - hold buffers on a slice's input paths
     - 1,681
     - 22
   * - hold buffers at the west ports and the early edge
     - 1,158
     - 1,216 (1,155 and 61)
   * - partition utilization, floorplan and routed
     - 52.04%, 56.35%
     - 52.04%, 54.10%
   * - SLVT share of the chip (slice, top)
     - 1.44% (1.22%, 2.34%)
     - 0.83% (0.56%, 1.84%)
   * - cells at synthesis, slice and top
     - 20,446, 31,989
     - 20,446, 31,943
   * - make signoff
     - status 2 (budget check)
     - status 0

Second DRC draw
---------------

After the release run, a second draw of the DRC windows ran on the same
build, each with an output folder of its own (``signoff run
signoff/srf_slice.toml --only drc --seed 2`` and the same for the top). Both
found no violation::

    PASS  drc          3 of 3 items passed, 260 s
            note: the deck ran on 36 of the die's 117 windows; --seed draws others
    SIGNOFF PARTIAL srf_slice (not signed off): 1 passed; ...
    PASS  drc          3 of 3 items passed, 1320 s
            note: the deck ran on 314 of the die's 1568 windows; --seed draws others
    SIGNOFF PARTIAL srf_top (not signed off): 1 passed; ...

The windows that the two draws share were not counted, so at most 72 of the
slice's 117 windows and 628 of the top's 1,568 have been checked on this
build.

Not run
-------

* The slice's mutant draw with another seed.
* The west-port patch (``runs/top-16-west-ports.patch``) on the release
  build.
