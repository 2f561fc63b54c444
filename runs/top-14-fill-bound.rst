top-14: the early branch filled up to the bound
===============================================

On top-12 the early branch of the west port registers lies 50.5 to 56.7 ps
ahead of the mean clock arrival at SS, and sign-off's bound on the port
registers is 62.5 ps. Run ``west-1`` starts from the placement of ``base``
and trims the branch into a band of 57 to 60 ps in place of 52 to 55 ps, at
the tree, on the global routes and on the extracted wires of the repair
round. Nothing else changes. It was made in a build folder of its own by::

   make top-cts top-groute top-route TOP_RUN=west-1 THREADS=4 \
       TOP_EARLY_LIMIT=60.0 TOP_WEST_FLOP= TOP_WEST_INPUT=
   make top-eco TOP_RUN=west-1 TOP_ECO_SPEF= THREADS=4 \
       TOP_EARLY_LIMIT=60.0 TOP_WEST_FLOP= TOP_WEST_INPUT=

The runs of top-14 to top-16 were made with a version of the top's flow
that is kept beside these records as ``runs/top-16-west-ports.patch`` and
is not applied to ``flow/``. Top-16 gives the reason.

Cause
-----

Hold at a ``bret_data`` register is judged at FF, and the advance that the
branch keeps at FF is about 0.5 to 0.6 times its advance at SS. Every
picosecond that the branch comes nearer the bound at SS is then about half a
picosecond of hold at FF. The mean moves with the branch, because the
branch's 1,175 registers are about a tenth of the top's, so the band is
measured against the mean of the same trim step.

Change
------

The band is a make setting of the top (``TOP_EARLY_LIMIT``,
``TOP_EARLY_SPREAD``), kept in the run's ``settings.txt`` so that a change
restarts the stages from the tree. This run set the limit to 60.0 ps with a
spread of 3 ps. The tree step also removes the clock buffers that the branch
leaves with no load, which this run found to be the three leaf buffers of
top-12 (``clkbuf_leaf_16_clk``, ``_17_``, ``_29_``).

Results
-------

Setup is at SS and hold at FF, from the last stage report on the flow's own
extraction (``TOP_ECO_SPEF=``). Offsets are from ``scripts/port_offsets.tcl``
for the registers that the west ports reach first, hold buffers from ``make
hold-check``, flat timing from ``make flat-timing``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - top-12 (``base``)
     - ``west-1``
   * - west port registers ahead of the mean, SS
     - 53.4 to 58.5 ps
     - 54.7 to 61.1 ps
   * - the same, TT
     - 36.3 to 43.3 ps
     - 38.9 to 46.3 ps
   * - the same, FF
     - 24.0 to 37.2 ps
     - 28.2 to 39.1 ps
   * - hold buffers: west ports, early edge
     - 1,151, 8
     - 913, 15
   * - hold buffers: scan, elsewhere
     - 220, 156
     - 227, 152
   * - hold buffers in all
     - 1,535
     - 1,307
   * - setup WNS at SS, func and shift
     - +84.1, +4,171.5 ps
     - +76.9, +4,166.4 ps
   * - hold WNS at FF, func and shift
     - +5.0, +5.0 ps
     - +5.1, +5.1 ps
   * - setup WNS at FF, func and shift
     - +299.9, +4,522.3 ps
     - +300.3, +4,520.2 ps
   * - hold WNS at SS, func and shift
     - +25.7, +25.7 ps
     - +15.6, +16.0 ps
   * - flat timing, setup at SS, hold at FF (func)
     - +80.1, +2.6 ps (first repair round)
     - +75.1, +5.1 ps
   * - drivers without parasitics in flat timing
     - 5
     - 2 (``_43417_/CON``, ``_43793_/CON``)
   * - cells, taps and fill aside
     - 50,308
     - 50,092
   * - design area
     - 94,001 µm²
     - 93,980 µm²
   * - global-route overflow, router markers, wiring faults
     - 362 tracks, 0, 0
     - 350 tracks, 0, 0

The top-12 column is the layout of ``base`` as it stands, after the second
repair round on sign-off's extraction, and its offsets were read on it with
the same script. Its flat timing is the record's, from the first round.

Lines from the reports::

   clock buffers without a load, removed: 3
   early branch after 105 changes: 56.3 to 60.8 ps ahead of the mean at SS    (tree)
   early branch after 250 changes: 55.5 to 61.3 ps ahead of the mean at SS    (global route)
   early branch before trim: 40.9 to 54.1 ps ahead of the mean at SS          (repair round)
   early branch after 226 changes: 54.6 to 61.1 ps ahead of the mean at SS
   6_1_eco func_SS  setup     76.9  hold     15.6
   6_1_eco func_FF  setup    300.3  hold      5.1
   SS mean 387.9 ps
     west  registers, furthest early   61.1 ps  u_return.in_valid$_DFFE_PP_
   FF mean 245.7 ps
     west  registers, furthest late   -28.2 ps  u_return.in_data[284]$_DFF_P_
   west ports      913 buffers     73.29 um2
     west ports:   829  bret_data -> u_return/D
   HOLD FAIL west ports and early edge: 928 buffers, at most 300

The lowest west register at FF comes 4.2 ps further ahead than on top-12,
and the west ports and the early edge hold 231 buffers fewer (928 against
1,159). Flat timing passes in both modes at both corners, and its only
drivers without parasitics are the two unused adder carries.

What failed or went unchecked
-----------------------------

The target of 300 is missed by 628 buffers. Filling the band gains only
about 3 ps at FF, and the spread at FF stays at 11 ps where the spread at SS
is 6 ps, because the trim judges SS alone and two registers with the same
offset at SS can differ at FF by the Vt of their branch cells.

The band missed its own margin by 0.1 ps: ``u_return.in_valid`` lies
61.1 ps ahead at SS, 1.4 ps inside the bound against the 1.5 ps asked for.
The last trim is by Vt alone, and on the extracted wires it ends with a
spread of 6.5 ps, so the register furthest ahead stays about 1 ps over the
limit. Later runs set the limit to 59.5 ps.

Sign-off was not run, so its extraction, its six scenes and its ``clocks``
check have not seen this layout, and the offsets above are the flow's own
extraction read at SS, TT and FF. The repair round ran on the flow's
extraction. Scan shift, the equivalence check and the hand-off views were
not run. The run was made before the setup repair held the west cells (see
top-15), which makes no difference here because it changed no cell.
