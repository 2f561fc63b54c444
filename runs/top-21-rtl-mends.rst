slice-11 and top-21: the mended RTL laid out at both levels, and signed off
==========================================================================

Release 1.2 broke four rules of the interface, each in the RTL: AGE_LIMIT
255 never aged an entry, because the 8-bit age was held at 255 and had to
exceed the limit; an entry closed by a cancel or its last read stayed
visible to a hint's duplicate compare, and away from the free search, for
one more cycle; an entry stayed outstanding until its fill's second beat, so
a second return one or two cycles after the first was taken as a fill or
re-queued a prefetch (and a demand index took a second return until its
line left on DRS); and the top's request queue of a slice showed the
arbiter only its FIFO head, so a demand read or a promoted request waited
behind a speculative request of its slice. Commit 5d4dde4 mends all four
(9-bit age held at 256, the retiring entry offered at once, one return an
entry and a demand index, the oldest urgent slot shown first), and the
testbench gained a test for each that fails on release 1.2's RTL
(f192f86, 2640a37, ee73cf1). Flat timing's allowance for drivers without
parasitics was narrowed to drivers whose net has no load (292ed45,
2daba34).

Both levels were built again from an empty build folder, with 8 threads.
The first build grew the slice's die to 125.604 x 86.130 um (10,818 um2),
because the floorplan sized the core for 52% from the larger netlist, and
the slice's sign-off failed its locked die limit of 10,705 um2. The top's
outline follows from the slice, so its sign-off was stopped at once.
Commit 574c4f9 holds the slice's core at the RTL freeze's 122.904 x
83.430 um, and the second build, from the slice's floorplan on, is the one
recorded here (slice-11 and top-21). Every layout stage ran unchanged
otherwise. The slice's layout took a few minutes, the top's about an hour::

    core sized for 52%: 123.444 x 83.970 um
    core 122.904 x 83.430 um, die 125.064 x 85.590 um, utilization 0.526
    budget ECO: 245 slice input pins under their minimum plus 2 ps
    budget ECO: round 2, 1 buffers, 0 pins still short by the estimate
    port buffers: 0 inserted
    router markers left: 0

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - release 1.2 (9e615eb)
     - slice-11, top-21 (574c4f9)
   * - slice synthesized cells; placed cells
     - 20,446; 23,206
     - 21,065; 24,018
   * - slice utilization at the floorplan; routed
     - 52.04%; 54.10%
     - 52.67%; 54.66%
   * - slice sign-off setup at SS; hold at FF
     - +62.7; +5.9 ps
     - +79.3; +0.7 ps
   * - slice power at SS on the workload; IR drop
     - 15.03 mW; 0.31%
     - 15.03 mW; 0.31%
   * - slice port skew; clock skew
     - 12.3; 19.4 ps
     - 14.8; 32.9 ps
   * - top synthesized cells; placed cells; block
     - 31,943; 50,222; 235,870
     - 32,889; 51,012; 243,156
   * - top sign-off setup at SS; hold at FF, func and shift
     - +77.5; +5.2, +5.2 ps
     - +85.6; +5.3, +5.3 ps
   * - block power at SS on the workload; top IR drop
     - 131.16 mW; 0.87%
     - 131.46 mW; 0.87%
   * - top port skew; clock skew
     - 56.3; 76.6 ps
     - 56.4; 83.0 ps
   * - flat timing: setup at SS; hold at FF, both modes
     - +61.9; +4.3 ps
     - +66.5; +0.6 ps
   * - flat timing: earliest ``ret_data`` against 30.8 ps; budget check
     - 32.9 ps; PASS
     - 32.6 ps; PASS
   * - flat timing: drivers without parasitics
     - 4 counted against a limit of 10
     - 3 allowed (full-adder carries with no load or no net)
   * - SLVT share of the chip's cells
     - 0.83%
     - 3.63% (slice 4.06%, top 2.02%)
   * - ``make hold-check``: west ports and early edge
     - 1,216 (fails, at most 300)
     - 1,168 (1,158 and 10; fails, at most 300)
   * - ``make slice-hold-check``: slice input paths
     - 22
     - 10
   * - bench figures: hit latency; DRS, M2S; fill and hit
     - 10; 1.000, 1.000; 4.000
     - 10; 1.000, 1.000; 4.000
   * - bench: stride return lines a cycle
     - 0.808
     - 0.820

The slice's hold at FF fell to +0.7 ps, with the core 0.67 points fuller
at the floorplan than the 52% that it was sized for, and flat hold at FF is
+0.6 ps. Both pass, with less margin than release 1.2. The stride run's
return rate has no stated target.

Sign-off
--------

``make signoff`` (``--record``, 12 jobs) ran both levels and every own
check on this build and ended with status 0. The testbench changed twice
during the run, so the slice was signed off again with the last testbench
(ee73cf1) by ``signoff run signoff/srf_slice.toml --record -j 4``::

    PASS  mutants      2 of 2 items passed, 702 s
            note: survivor 90 (control): rtl/srf_slice_staging.v:181: u_staging.write_second stuck at 0 in
            'return_free | write_second', in the logic of u_staging.credit_owed
    figures: ... synth_cells=21065 die_area_um2=10704 core_area_um2=10254 cell_area_um2=4108.3 ...
        power_mw=15.033 period_ns=1.25 setup_slack_ns=0.079251 hold_slack_ns=0.000724 timed_endpoints=26354
    SIGNOFF PASS srf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run in ``make signoff``::

    PASS  drc          3 of 3 items passed, 1579 s
            note: the deck ran on 314 of the die's 1568 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 4650 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... synth_cells=32889 die_area_um2=1.5142e+05 core_area_um2=1.496e+05 cell_area_um2=8123.3
        wire_length_um=1.6356e+06 power_mw=131.46 period_ns=1.25 setup_slack_ns=0.085586 hold_slack_ns=0.005314
    SIGNOFF PASS srf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's bench, coverage and mutants in that run read the testbench of
2640a37, or a copy that was being changed. They ran again with the last
testbench in the CI rehearsal of f84a65a, which holds the testbench of
ee73cf1 (``function_top``: lock, design, bench, coverage and mutants, all
passing, with no survivor; 14 of 14 steps passed).
``runs/signoff.csv`` holds both rows from these two runs.

The slice's first draw of mutants on the mended RTL kept a second survivor,
bit 1 of ``AGE_LIMIT`` stuck at 1 in the age compare of one entry (entry 39).
The tests read only the first entries of each slice near their windows.
The ``age_limit_max`` test now ages every entry of an empty slice at limits
85 and 170 and reads each just after the interface's bound, and the draw
catches it. The survivor in ``credit_owed`` is the one that
``doc/verification.rst`` shows to be unreachable.

The project's own checks
------------------------

In ``make signoff``, then ``make hold-check slice-hold-check
test-flat-unannotated`` on the same build::

    VIEWS PASS srf_slice: 11 views
    VIEWS PASS srf_top: 11 views
    SCAN PASS 194 chains of up to 382 flops, 448 bits each, 830 shift cycles at 100 MHz
    TARGETS PASS: 12
    LATENCY PASS
    FLAT PASS: func SS, func FF, shift SS, shift FF
    BUDGET PASS: every instance's earliest arrival at each group is at or above its minimum
    XCHECK PASS control outputs 1110011010
    LINE MAP PASS
    HOLD FAIL west ports and early edge: 1168 buffers, at most 300
    HOLD PASS input paths: 10 buffers, at most 100
    PASS: the net without parasitics failed the flat run

Every fault case of ``make signoff`` failed its check. The pictures in
``doc/figures/`` come from this build.

Not run
-------

* A ``--release`` run of this commit, a second DRC draw (``--seed 2``) and
  a mutant draw with another seed.
* ``test-flat-open-clock`` and ``test-flat-missing-spef`` on this build.
* The west-port patch (``runs/top-16-west-ports.patch``, for commit
  3e1d78f) on the mended RTL.
* The age-out and throttle frees one cycle earlier are not seen at the
  ports, so ``free_at_once`` passes on release 1.2's RTL in those parts. Bit
  0 of ``AGE_LIMIT`` stuck at 1 passes ``age_limit_max`` alone and is caught
  only by the ``aging`` run.
