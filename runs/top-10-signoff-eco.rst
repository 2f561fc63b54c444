top-10: sign-off of top-9, and the repair round on sign-off's extraction
========================================================================

Run ``top-9`` got its first whole sign-off run, in two folders side by side
so that each half could be read as soon as it ended: every group but
``decks`` in ``build/signoff/srf_top_rest`` (``-j 10``), and ``decks`` in
``build/signoff/srf_top_decks`` (``-j 4``). Everything passed but two
checks::

   FAIL  electrical   11 of 13 items passed, 4271 s
         fail slew/func/SS: 18 pins over; worst rebuffer12611/A 0.3979 ns (at most 0.32), rebuffer13030/A 0.3979 ns (at most 0.32)
         fail slew/shift/SS: 18 pins over; worst rebuffer12611/A 0.3979 ns (at most 0.32), rebuffer13030/A 0.3979 ns (at most 0.32)
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for srf_top: run once with --record, and commit it
   PASS  drc          3 of 3 items passed, 6038 s
         note: the deck ran on 314 of the die's 1568 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 1225 s

``record`` fails because the top had never been recorded. The release run
records it.

Time and memory
---------------

The second column is the time from the start of the run at which each
check ended. The runs shared the machine (15 cores, 47 GB) with a
parasitics run and the layout of ``top-10``.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Part
     - Ended after
     - Note
   * - design, bench, coverage, equiv, size, structure
     - 2 to 4 min
     -
   * - rtl, placement, gatesim, mutants
     - 7 to 14 min
     - gatesim 24 runs, mutants 30 and 20
   * - power, grid, macros, crossings
     - 42 to 58 min
     -
   * - parasitics, slack, corners, electrical
     - 71 min
     - six timing scenes, one process each
   * - ir
     - 103 min
     -
   * - clocks, sdc, constrained, exceptions
     - 124 min
     - the audits of each mode at SS
   * - routing
     - 136 min
     - the whole group: 2 h 17 min, 13.6 GB peak in one process
   * - lvs
     - 20 min
     -
   * - drc
     - 101 min
     - 314 windows at ``-j 4``: 1 h 41 min, 12.1 GB peak in one process

Both runs together used at most 28.8 GB of the machine's memory. A whole
run at ``-j 12`` therefore fits beside a layout run, and two do not.

Cause
-----

The 18 pins are inverters of the scan enable's buffer tree, driven by an
``INVx1`` with ten loads and 25 fF (``rebuffer12850``). Both modes hold
``scan_en`` constant by case analysis, so the layout's repairs after
placement never saw the slew on that tree. Sign-off judges every pin's slew
whatever its value.

Hold passed at +0.26 ps at FF, against +2.2 ps on the flow's extraction.
Sign-off extracts with the vias' resistance, which the flow's extraction
leaves out. Of the 30,340 ends it lists at FF, 70 lie below 5 ps, all of
them scan inputs of the gather and egress registers.

Fix
---

``eco.tcl`` now reads sign-off's own extraction of the filled top. The make
rule copies ``5_3_fill`` to a layout folder of its own (``eco_input``) and
runs ``signoff run --only parasitics`` on it (about 30 minutes at ``-j 4``,
most of it the check's timing of the six scenes). The round then repairs
slew and capacitance with the case analysis on ``scan_en`` lifted and 10%
to spare, and hold to 5 ps (``TOP_HOLD_MARGIN``).

The round resized three inverters of the tree (``rebuffer12850`` from
``INVx1`` to ``INVx3``, in SLVT) and added 111 hold buffers, and detailed
routing left no marker. The slew at ``rebuffer12611/A``, 398 ps on
sign-off's extraction of ``top-9``, is 156 ps on the flow's extraction of
``top-10``, and sign-off's electrical check passes.

The release build, made from a new checkout, matched ``top-10`` byte for
byte after the repair round, so its sign-off run is that of ``top-10``
(``runs/release-1.0.rst``). Flat timing is ``make flat-timing`` on each run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - top-9
     - top-10
   * - sign-off setup WNS, func SS
     - +87.5 ps
     - +87.5 ps
   * - sign-off hold WNS, FF
     - +0.26 ps
     - +5.07 ps
   * - sign-off hold ends under 5 ps at FF
     - 70
     - 0
   * - sign-off slew over the limit
     - 18 pins
     - none
   * - flow's setup and hold WNS after the round
     - +77.9, +2.2 ps
     - +77.9, +4.1 ps
   * - flat timing, setup SS and hold FF
     - +77.5, +2.2 ps
     - +77.5, +4.3 ps
   * - hold buffers
     - 3,512
     - 3,623
   * - router markers
     - 0
     - 0

Rebuilt from its inputs in a folder of its own, ``top-10`` matched
``top-9`` byte for byte up to the filled layout.
