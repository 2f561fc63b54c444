top-15: less hold need at the west ports
========================================

Top-12 and top-14 move the port registers' clock. This record reads what
else a ``bret_data`` bit needs its hold buffers for, and cuts the need at
the capture flop and at the port's own buffer. Runs ``west-2`` and
``west-4`` start from the placement of ``base`` with the band of top-12
(``TOP_EARLY_LIMIT=55.0``), so that the cells alone differ. Both were made
with the flow of ``runs/top-16-west-ports.patch``, in a build folder of
their own.

Cause
-----

The worst ``bret_data`` hold path of top-12 at FF, with the sign-off hold
uncertainty of 8 ps and the SDC's derates of 0.95 and 1.05, ends at
``u_return.in_data[510]`` with +10.65 ps and one hold buffer. Term by term:

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Term at FF
     - ps
     - Note
   * - reference register's clock, early (``u_tag_table.g_entry[10].tag[10]``)
     - +227.93
     - 239.9 ps without the derate, 7.3 ps before the mean of 247.2 ps
   * - port wire and the port's buffer (``BUFx2_ASAP7_75t_R``)
     - +14.58
     -
   * - capture register's clock, late (``u_return.in_data[510]``)
     - -236.50
     - 225.2 ps without the derate, 22.0 ps ahead of the mean
   * - hold uncertainty
     - -8.00
     -
   * - hold time of ``SDFHx1_ASAP7_75t_R``
     - -5.34
     - at 14 ps of clock slew; 4.43 ps on ``in_data[5]``
   * - slack without hold buffers
     - -7.33
     - the repair round asks for +5 ps
   * - one hold buffer (``BUFx4_ASAP7_75t_R``)
     - +17.95
     -
   * - slack
     - +10.65
     -

The derates cost 23.3 ps (12.0 on the reference's 240 ps, 11.3 on the
capture's 225 ps). They could only shrink with the insertion delay, and the
top's mean arrival of about 390 ps at SS is set by the slices, whose own
registers sit about 200 ps behind their ``clk`` pins: a shorter top tree
would put the top's registers ahead of the slices' and move the problem to
every path between them. The uncertainty is sign-off's. That leaves two
terms that belong to the top: the hold time of the capture flop and the
delay of the port's buffer, which every west port has anyway. On the
placed-and-routed top-12, trying each cell in place on ``in_data[5]`` gave:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cell in place
     - hold at FF
     - setup at SS
     - change
   * - as built (``BUFx2`` port buffer, ``SDFHx1`` flop, RVT)
     - +19.92 ps
     - +365.6 ps
     -
   * - port buffer ``BUFx4_ASAP7_75t_R``
     - +24.72 ps
     - +355.5 ps
     - +4.8 ps
   * - port buffer ``BUFx24_ASAP7_75t_R``
     - +26.11 ps
     - +353.6 ps
     - +6.2 ps, at 4.4 times the area
   * - port buffer ``BUFx2_ASAP7_75t_L``
     - +17.86 ps
     - +372.2 ps
     - -2.1 ps
   * - flop ``SDFHx4_ASAP7_75t_R`` (hold time 0.95 ps)
     - +23.29 ps
     - +356.4 ps
     - +3.4 ps
   * - flop ``SDFHx4_ASAP7_75t_L`` (0.47 ps)
     - +23.81 ps
     - +364.4 ps
     - +3.9 ps
   * - flop ``SDFHx1_ASAP7_75t_SL`` (4.21 ps), ``SDFHx2_ASAP7_75t_R`` (5.38 ps)
     - +20.21, +18.93 ps
     -
     - +0.3, -1.0 ps

The smaller ``x1p`` and ``xp`` buffers and the delay cells are kept out of
the layout (``DONT_USE``), so ``BUFx4`` is the slowest buffer for its area
here. ``SDFHx4`` in the register's own Vt keeps RVT's leakage, and costs
0.087 µm² a register against 0.073 µm² for one ``BUFx2`` hold buffer.

Change
------

Before the tree, ``cts.tcl`` gives the registers that the west ports reach
first (592) ``SDFHx4`` in their own Vt (``TOP_WEST_FLOP``) and the ports'
own buffers (590) ``BUFx4`` (``TOP_WEST_INPUT``). The procedures are in
``flow/srf_top/west_ports.tcl`` of the patch.

Run ``west-2`` failed as a test of the flop: the setup repair after the tree
sizes every cell for area where its paths meet, and took all 512
``in_data`` registers back to ``SDFHx1`` (it resized 11,518 cells, 3,965 of
them down). The port buffers kept ``BUFx4``. The setup
repair of the tree, the global routes and the repair round now holds the
west registers and buffers (``set_dont_touch`` for that step alone, since a
held register would stop the tree builder and the scan reorder), and run
``west-4`` is the same change with the cells held.

The paths also show that most bits end with more hold than the repair asks
for: on top-12 the worst ``bret_data`` bit has +10.65 ps and most have 12
to 22 ps, against a margin of 5 ps. The tree and the global routes are
repaired on estimates that put the branch later at FF than the extracted
wires do, and those buffers stay. The repair round now first removes each
hold buffer between a west register and its port's buffer where the path
keeps the margin without it, with 1 ps more for the change of load, and the
hold repair then adds back any that were one too many.

Results
-------

Setup is at SS and hold at FF, from the last stage report on the flow's own
extraction (``TOP_ECO_SPEF=``). Offsets are from ``scripts/port_offsets.tcl``
for the registers that the west ports reach first, hold buffers from ``make
hold-check``, flat timing from ``make flat-timing``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - top-12 (``base``)
     - ``west-2`` (flops lost)
     - ``west-4``
   * - west port registers changed to ``SDFHx4``, port buffers to ``BUFx4``
     - none
     - 592 (all undone), 590 (580 kept)
     - 592, 590 (all kept)
   * - hold buffers: west ports, early edge
     - 1,151, 8
     - 1,111, 6
     - 697, 10
   * - hold buffers: scan, elsewhere
     - 220, 156
     - 120, 118
     - 121, 139
   * - hold buffers in all
     - 1,535
     - 1,355
     - 967
   * - west port hold buffers removed by the repair round
     -
     -
     - 284 (10 put back)
   * - setup WNS at SS, func and shift
     - +84.1, +4,171.5 ps
     - +67.8, +4,178.5 ps
     - +72.6, +4,179.2 ps
   * - hold WNS at FF, func and shift
     - +5.0, +5.0 ps
     - +5.2, +5.2 ps
     - +5.1, +5.1 ps
   * - setup WNS at FF, func and shift
     - +299.9, +4,522.3 ps
     - +298.3, +4,535.3 ps
     - +287.7, +4,529.6 ps
   * - hold WNS at SS, func and shift
     - +25.7, +25.7 ps
     - +28.7, +28.7 ps
     - +23.5, +23.5 ps
   * - west port registers ahead of the mean, SS
     - 53.4 to 58.5 ps
     - 50.3 to 56.9 ps
     - 48.5 to 55.9 ps
   * - the same, TT
     - 36.3 to 43.3 ps
     - 33.2 to 43.2 ps
     - 31.8 to 42.0 ps
   * - the same, FF
     - 24.0 to 37.2 ps
     - 23.1 to 37.4 ps
     - 21.9 to 36.4 ps
   * - flat timing, setup at SS, hold at FF (func)
     - +80.1, +2.6 ps (first repair round)
     - +79.4, +5.2 ps
     - +79.9, +5.1 ps
   * - drivers without parasitics in flat timing
     - 5
     - 2
     - 2
   * - cells, taps and fill aside
     - 50,308
     - 50,229
     - 49,757
   * - design area
     - 94,001 µm²
     - 94,008 µm²
     - 94,028 µm²
   * - router markers, wiring faults
     - 0, 0
     - 0, 0
     - 0, 0

The same bit before and after, at FF on the flow's extraction:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - ``bret_data[5]`` to ``u_return.in_data[5]``
     - top-12
     - ``west-4``
   * - reference register's clock, early
     - +227.93
     - +230.77
   * - port wire and port buffer
     - +12.84 (``BUFx2``)
     - +17.18 (``BUFx4``)
   * - capture register's clock, late
     - -231.51
     - -237.36
   * - uncertainty, hold time
     - -8.00, -4.43 (``SDFHx1``)
     - -8.00, -1.41 (``SDFHx4``)
   * - slack without hold buffers
     - -3.17
     - +1.18
   * - hold buffers
     - +23.06 (two ``BUFx2``)
     - +16.67 (one ``BUFx4``)
   * - slack
     - +19.92
     - +17.90

The two cells give the bit 7.4 ps. The branch gave back 3.0 ps of it here:
with the larger flops the tree builder made a different main tree (713
buffers against 681) and the trim then left the branch 21.9 to 36.4 ps ahead
at FF, against 24.1 to 37.2 on top-12. Lines from the reports::

   west port registers changed to SDFHx4: 592
   west port buffers changed to BUFx4: 590
   clock buffers without a load, removed: 4
   west port hold buffers removed: 284                          (repair round)
   6_1_eco func_SS  setup     72.6  hold     23.5
   6_1_eco func_FF  setup    287.7  hold      5.1
   west ports      697 buffers     55.91 um2
     west ports:   631  bret_data -> u_return/D
   HOLD FAIL west ports and early edge: 707 buffers, at most 300

Of the 454 buffers fewer at the west ports, the repair round's removal
accounts for 274, and the cells with the new tree for the rest. Without the removal most bits
kept a buffer that the tree's repair had put in for a need that the
extracted wires no longer show.

What failed or went unchecked
-----------------------------

The target of 300 is missed by 407 buffers on ``west-4``, with the band of
top-12. ``west-2`` failed as a test of the flop (see above), and its figures
show the port buffer alone, on a tree that came out 4 ps worse at FF.

The hold time of ``SDFHx4`` and the delays above are the kit's views at FF
with the flow's extraction. The larger flop adds 0.087 µm² to each of 592
registers (51 µm² in all) and loads the branch's leaves a little more, and
the block's power was not measured. Setup into these registers keeps over
280 ps at SS. The removal of hold buffers judges each path by its slack
before the change, with 1 ps to spare, and the hold repair after it put 10
back, so the round's own report is what holds the margin.

Sign-off was not run, so its extraction, its six scenes and its ``clocks``
check have not seen these layouts. Scan shift, the equivalence check (the
flops change type but not function), the hand-off views and the power check
were not run.
