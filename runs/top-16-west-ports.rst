top-16: the west ports with both approaches
===========================================

This run puts together what top-14 and top-15 found: the early branch
filled towards the bound, ``SDFHx4`` port registers and ``BUFx4`` port
buffers held through setup repair, the removal of west port hold buffers
that the extracted wires show to be unneeded, and the removal of clock
buffers that the branch leaves without a load. They are the defaults of
the flow in ``runs/top-16-west-ports.patch`` (``TOP_EARLY_LIMIT=59.5``,
``TOP_EARLY_SPREAD=3.0``, ``TOP_WEST_FLOP=SDFHx4``, ``TOP_WEST_INPUT=BUFx4``),
which is kept beside this record and not applied to ``flow/``, for the
reason at the end of this record.

Run ``west-5`` made every stage from the placement of ``base``. Its repair
round left ``u_return.in_data[0]`` 61.8 ps ahead of the mean at SS, 0.7 ps
inside the bound, because the Vt trim of the round weighs a register over
the limit no more than one under the band. Run ``west-6`` is the same
layout up to the filled top, copied from ``west-5``, with the repair round
made again after that trim was changed to weigh a register over the limit
25 times. Both were made in a build folder of their own. ``west-3``, the first
try at this run, was stopped at the tree when ``west-2`` showed that the
setup repair undid the flops.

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
     - ``west-5``
     - ``west-6``
   * - west port registers ahead of the mean, SS
     - 53.4 to 58.5 ps
     - 54.5 to 61.8 ps
     - 53.0 to 60.3 ps
   * - the same, TT
     - 36.3 to 43.3 ps
     - 35.3 to 42.6 ps
     - 32.3 to 42.7 ps
   * - the same, FF
     - 24.0 to 37.2 ps
     - 23.3 to 35.3 ps
     - 21.4 to 35.3 ps
   * - other port registers, furthest from the mean
     - 55.2 ps (SS)
     - 59.3 ps (SS), ``u_return.park_data[129]``
     - 59.4 ps (SS), ``u_return.park_data[129]``
   * - hold buffers: west ports, early edge
     - 1,151, 8
     - 578, 8
     - 578, 8
   * - hold buffers: scan, elsewhere
     - 220, 156
     - 112, 141
     - 112, 141
   * - hold buffers in all
     - 1,535
     - 839
     - 839
   * - west port hold buffers removed by the repair round
     -
     - 114 (11 put back)
     - 114 (11 put back)
   * - setup WNS at SS, func and shift
     - +84.1, +4,171.5 ps
     - +82.9, +4,171.4 ps
     - +82.9, +4,171.4 ps
   * - hold WNS at FF, func and shift
     - +5.0, +5.0 ps
     - +5.2, +5.2 ps
     - +5.2, +5.2 ps
   * - setup WNS at FF, func and shift
     - +299.9, +4,522.3 ps
     - +304.9, +4,529.9 ps
     - +304.9, +4,529.9 ps
   * - hold WNS at SS, func and shift
     - +25.7, +25.7 ps
     - +24.8, +24.8 ps
     - +24.6, +24.6 ps
   * - first hop out of the group, hold at FF
     - +18.9 ps
     - +6.1 ps (``u_ingress.req_valid[7]``)
     - +6.1 ps
   * - flat timing, setup at SS, hold at FF (func)
     - +80.1, +2.6 ps (first repair round)
     - +92.8, +5.2 ps
     - +93.8, +5.2 ps
   * - drivers without parasitics in flat timing
     - 5
     - 2
     - 2 (``_43417_/CON``, ``_43793_/CON``)
   * - cells, taps and fill aside
     - 50,308
     - 49,704
     - 49,704
   * - design area
     - 94,001 µm²
     - 94,054 µm²
     - 94,054 µm²
   * - global-route overflow, router markers, wiring faults
     - 362 tracks, 0, 0
     - 360 tracks, 0, 0
     - 360 tracks, 0, 0

The west ports and the early edge hold 586 buffers against 1,159 on top-12.
``bret_data`` keeps exactly one buffer a bit (512), ``m2s_req`` 59. Flat
timing passes in both modes at both corners on both runs (shift: +4,171.1
ps setup at SS and +5.2 ps hold at FF on ``west-6``), and its only drivers
without parasitics are the two unused adder carries.

The worst ``bret_data`` hold path of ``west-6`` at FF, against the one of
top-12 in top-15:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Term at FF, to ``u_return.in_data[510]``
     - top-12
     - ``west-6``
   * - reference register's clock, early
     - +227.93
     - +232.49
   * - port wire and port buffer
     - +14.58 (``BUFx2``)
     - +18.32 (``BUFx4``)
   * - capture register's clock, late
     - -236.50
     - -243.25
   * - uncertainty, hold time
     - -8.00, -5.34 (``SDFHx1``)
     - -8.00, -0.57 (``SDFHx4``)
   * - slack without hold buffers
     - -7.33
     - -1.01
   * - hold buffers
     - +17.95 (one ``BUFx4``)
     - +13.37 (one ``BUFx2``)
   * - slack
     - +10.65
     - +12.40

The hold repair of the tree put in 625 buffers and that of the global routes
279, against 1,161 at the tree of ``west-4``, and the repair round removed
114 and put back 11. ``bret_data[5]`` has +3.4 ps without its buffer on
``west-6``, against -3.2 ps on top-12, and keeps one because the repair
round asks for 5 ps.
Lines from the reports of ``west-6``::

   west port registers changed to SDFHx4: 592                    (tree, west-5)
   west port buffers changed to BUFx4: 590
   clock buffers without a load, removed: 4
   early branch after 163 changes: 55.6 to 60.8 ps ahead of the mean at SS
   early branch after 165 changes: 55.2 to 62.5 ps ahead of the mean at SS  (global route)
   early branch before trim: 43.3 to 55.1 ps ahead of the mean at SS        (repair round)
   early branch after 116 changes: 53.1 to 60.1 ps ahead of the mean at SS
   west port hold buffers removed: 114
   6_1_eco func_SS  setup     82.9  hold     24.6
   6_1_eco func_FF  setup    304.9  hold      5.2
   early branch func_FF: 1175 registers, 21.3 to 35.3 ps ahead of the mean (250.2 ps)
   west ports      578 buffers     53.95 um2
   HOLD FAIL west ports and early edge: 586 buffers, at most 300

What limits it
--------------

The target of 300 is missed by 286. On ``west-6``, 509 of the 512
``bret_data`` bits end between +12.5 and +20 ps at FF with one buffer of 12
to 13 ps, so without it a bit would have about 0 to 7 ps, where the repair
round asks for 5 ps and the removal keeps 1 ps more in hand (an estimate,
from the slack less the buffer's delay). One buffer is then the whole need
of each bit, and the count falls only when a bit gains the last few
picoseconds. It would fall to near zero if
the branch's lowest registers at FF came about 6 ps further ahead, and the
branch cannot give that at SS: it spreads over 7 ps at SS and 14 ps at FF,
because the trim judges SS alone. A trim that also judges FF, or a margin
for the repair round nearer the 2 to 3 ps that sign-off's extraction has
differed by, are the next things to try; neither was run.

The first hop out of the group has +6.1 ps at FF in place of +18.9, and the
shift hold at ``bret_ready`` +34.1 ps, so the branch's edge has less to
spare than before.

What failed or went unchecked
-----------------------------

``west-5`` broke the 1.5 ps margin to the bound (61.8 ps at SS). ``west-6``
mends that on the same routed layout, but its tree, global route and
detailed route are ``west-5``'s, made before the trim of the repair round
was weighted. The trims of the tree and the global route still weigh both
sides alike, and their results do not bind.

Sign-off was not run, so its extraction, its six scenes and its ``clocks``
check have not seen these layouts, and the offsets are the flow's own
extraction read at SS, TT and FF. The repair round ran on the flow's
extraction, which has read hold 2 to 3 ps better than sign-off's on every
top so far. Scan shift, the equivalence check, the hand-off views, the
power check and the pictures were not run or drawn again.

On the slice of ``slice-8``
---------------------------

Run ``west`` makes the same flow from the placement of ``top-13``, on the
views of the slice with its input budgets and chains by clock leaf (the
patch applied to commit 3e1d78f), to the repair round on the flow's
extraction. It was made beside the sign-off run of ``top-13``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``top-13`` (approach 1)
     - ``west`` (both approaches)
   * - west port registers ahead of the mean, SS
     - 53.8 to 60.3 ps
     - 54.7 to 59.4 ps
   * - the same, TT
     - 36.4 to 45.1 ps
     - 41.7 to 47.1 ps
   * - the same, FF
     - 25.1 to 37.1 ps
     - 34.1 to 41.4 ps
   * - hold buffers: west ports, early edge
     - 1,112, 8
     - 518, 18
   * - hold buffers: scan, elsewhere
     - 206, 263
     - 347, 447
   * - hold buffers in all
     - 1,589
     - 1,330
   * - setup WNS at SS, hold WNS at FF (func)
     - +91.2, +5.0 ps
     - +51.1, +5.1 ps
   * - flat timing, setup at SS, hold at FF (func)
     - +75.7, +3.7 ps
     - +54.4, +5.1 ps
   * - earliest ``ret_data`` at the slices, FF
     - +11.1 ps
     - +4.6 ps
   * - earliest ``cfg_*`` at the slices, FF
     - −3.6 ps
     - +8.3 ps

The west ports and the early edge hold 536 buffers, against 1,120 on
``top-13``. The branch now comes further ahead at FF, so the return data
reaches the slices of the west half 4.6 ps after their mean, under the
slice's minimum of 6 ps for ``ret_data``. Flat timing still holds +5.1 ps,
because the slice alone is the more pessimistic analysis, but this layout
breaks the requirement that the slice was closed against. The west ports'
gain and the slice's input budget pull the same branch in opposite
directions, and the two must be settled together before this flow is
signed off. For that reason the patch is not applied to ``flow/``, and the
layout signed off for release 1.1 is that of approach 1 (``top-13``). The worst setup path is a slice's scan output to its top port
in functional mode (``u_slice_6`` to ``scan_out[133]``).
