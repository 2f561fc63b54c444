release-1.0: make signoff from a new checkout
=============================================

``make signoff`` ran in a new clone of the repository with an empty build
folder, on a machine of 15 cores and 47 GB shared with other runs. It built
both levels to GDS, the top's repair round on sign-off's extraction
included, ran the sign-off command on the slice and then the top with
``--record``, and then the hand-off views and every check of our own.

The build started at commit 895a6ec. At 15:46, while the sign-off command
extracted the filled top for the repair round, the checkout was moved to
e768639, whose only change is the repair of the scan enable's tree in
``flow/srf_top/eco.tcl``. The repair round and everything after it ran on
e768639, and every stage before it has the same inputs at both commits, as
their content stamps show. A first start of the sign-off runs with
``--release --record`` was refused by the command (releases compare with the
record and may not write it), and ``make signoff`` was started again at
15:57. It found every stage current and rebuilt nothing.

Time by part
------------

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - Wall time
     - Note
   * - slice: synthesis to GDS, views
     - 2.5 min
     - 8 threads
   * - top: synthesis to the filled layout
     - 5 min
     - 6 threads
   * - sign-off's extraction of the filled top
     - 34 min
     - ``--only parasitics -j 4``, most of it the check's six timing scenes
   * - repair round, final views, GDS
     - 2 min
     -
   * - sign-off, ``srf_slice``
     - 17 min
     - ``-j 12``
   * - sign-off, ``srf_top``
     - 2 h 28 min
     - ``-j 12``
   * - hand-off views and own checks
     - 8 min
     -

Verdicts
--------

::

    SIGNOFF PASS srf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    PASS  drc          3 of 3 items passed, 3270 s
    PASS  electrical   13 of 13 items passed, 5055 s
    PASS  slack        36 of 36 items passed, 5058 s
    PASS  ir           2 of 2 items passed, 5417 s
    PASS  clocks       13 of 13 items passed, 8238 s
    PASS  routing      6 of 6 items passed, 8873 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS srf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    LATENCY PASS
    TARGETS PASS: 12
    SCAN PASS 194 chains of up to 376 flops, 448 bits each, 824 shift cycles at 100 MHz

The slice's release run (``signoff run --release --out
build/signoff/srf_slice_release``) then passed on the same build, with the
record compared::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS srf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 35 minutes at ``-j 4`` beside the top's run, with 4.8 GB at most in
one process.

The top's release run (``signoff run signoff/srf_top.toml --release -j 10
--out build/signoff/srf_top_release``) ran afterwards on the same build, in
the same clone (then at c1dbbd4, the first commit with the top's row in
``runs/signoff.csv``; the commits after e768639 change no input of the
build). It passed, with the record compared::

    PASS  drc          3 of 3 items passed, 3852 s
    PASS  slack        36 of 36 items passed, 4766 s
    PASS  clocks       13 of 13 items passed, 8214 s
    PASS  ir           2 of 2 items passed, 8602 s
    PASS  routing      6 of 6 items passed, 9363 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS srf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It took 2 h 36 min at ``-j 10``, with 21.1 GB at most in one process, while
the slice's layout and sign-off runs of the next release shared the machine.
Its figures equal those of the release build's run (setup +87.5 ps, hold
+5.07 ps, 192.52 mW). A release run writes no record, and
``runs/signoff.csv`` is as the release build left it.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``srf_slice``
     - ``srf_top``
   * - setup WNS, SS
     - +67.7 ps
     - +87.5 ps
   * - hold WNS, FF
     - +11.0 ps
     - +5.1 ps
   * - port registers from the mean arrival
     - 15.1 ps
     - 16.6 ps (at most 62.5)
   * - clock skew, slew
     - 25.8 ps, 35.8 ps
     - 35.0 ps, 35.2 ps
   * - static IR drop
     - 0.48% (3.0 mV)
     - 1.30% (8.2 mV)
   * - power at SS on the workload
     - 22.7 mW
     - 192.5 mW, the slices included
   * - cells at synthesis
     - 20,427
     - 32,635
   * - wire length
     - 214,680 µm
     - 1,601,800 µm
   * - hit latency on the final netlist
     - worst 11, workload 10
     - worst 11, workload 10

The project's own checks ran on the same build after the sign-off: the
hand-off views and their read-back, scan shift through all 194 chains, the
targets, the hit latency, flat timing at SS and FF in both modes, the
four-state reset check, the line map check and the floorplan and
withdrawn-shape tests, each with its bad input. All of them passed, and ``make signoff`` ended
with status 0 at 18:51, 3 h 40 min after the build started. Flat timing gave
setup +77.5 ps at SS and hold +4.3 ps at FF in both modes. The
withdrawn-shape target of that commit read four netlists, and the version
that also reads the two hand-off netlists (3a732ef) passed on the same build
afterwards.

Second DRC draw
---------------

The DRC deck runs on a sample of each layout's windows, drawn by the
command. A second draw (``--only drc --seed 2``) ran on the same build at
both levels.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Level
     - Release build's draw
     - Seed 2
     - Result of seed 2
   * - ``srf_slice``
     - 36 of 117 windows
     - 36 of 117 windows, 12 of them also in the first draw, so 60 of
       117 have been checked
     - PASS, no violation, 16,806 markers in the 11 rules that stock
       blocks break too (18 min at ``-j 3``)
   * - ``srf_top``
     - 314 of 1,568 windows
     - 314 of 1,568 windows, about 188 of them also in the first draw, so
       about 438 of 1,568 have been checked
     - PASS, no violation, 262,854 markers in the 14 rules that stock
       blocks break too (82 min at ``-j 6``, 6.8 GB at most)

The command lists no window by position, so the windows are told apart by
where the shapes of each window's layout lie, on the grid of 13 by 9
windows (slice) and 56 by 28 (top). The shared counts are therefore close
but not exact. The two draws share more of the top's windows than a draw
of one window in five at random would, so the command's draw is not
uniform there.

Not run or not judged
---------------------

* The DRC deck has read 60 of the slice's 117 windows and about 438 of the
  top's 1,568 in the two draws. The others are unchecked.
* The memory macro is a black box in DRC and LVS, and its timing is a
  typical view at every corner.
