Top-level layout
================

The top (``srf_top``) places the eight hardened slices in two rows of four
and puts its own logic, about 32,000 cells of which 12,600 are flops, in the
spine between the rows. The slices are hard macros to the top. The top
reads the slice's own abstract and timing views once ``make slice-views`` has
written them, and until then an abstract and a timing view that
``flow/srf_top/slice_estimate.tcl`` writes from the slice's port list. The
slice's views are now written from its routed layout, with its clock tree and
extracted wires, and its GDS is merged into the top's.

The flow is a set of Tcl scripts in ``flow/srf_top/`` run by make
(``flow/srf_top/top.mk``). Each stage is a session of the layout tool that
reads the last stage's database and writes its own, with a DEF beside it.
The tool commands, and the few steps that need the layout tool's own
options, stand in ``tools/`` (:doc:`flow`, ``tools/top_layout.tcl``).

The top takes the slice's views and GDS as they stand in
``build/srf_slice/views`` and ``build/srf_slice/final`` and never builds them,
so a top run cannot start the slice's flow. A stamp of their contents
restarts the top from synthesis when the views change, and the GDS merge when
the slice's GDS changes. Runs of the top are named by ``TOP_RUN`` (for
example ``make TOP_RUN=top-7 top-final``), which leaves the slice's ``RUN``
alone.

.. figure:: figures/srf_top_placed.png
   :width: 100%

   The placed top of run ``top-19`` (commit 05e8d38), drawn by ``make top-picture`` with the
   placement density (bright is dense). The south row is slices 0 to 3, the
   north row slices 4 to 7, and the top's cells lie in the spine, most of them
   in its east half.

Outline
-------

The outline follows from the slice's size. With the slice at its current
figure of 125.064 × 85.59 µm (the slice flow sizes it for 52% utilization and
keeps its width 39.5 µm over its height, so that the top stays at 2:1), the
top is derived as below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Derivation
   * - width
     - 2 × 10 µm margins + 4 × 125.064 µm + 3 × 10 µm channels = 550.256 µm
   * - height
     - 2 × 10 µm margins + 2 × 85.59 µm + 84 µm spine = 275.18 µm
   * - ratio
     - 2.0:1
   * - spine
     - 95.59 to 179.59 µm from the south edge

The slices are placed on the tracks of their pin layers, so the channels come
out at 10.0 to 10.1 µm, inside the limit of 12 µm. The south row (``u_slice_0``
to ``u_slice_3``, west to east) is in R0 and the north row (``u_slice_4`` to
``u_slice_7``) in MX, so that every slice has its pin edge on the spine. The
core stops 1.08 µm (four rows) inside the die, so edge pins keep clear of the
rails. Tap cells are 25 µm apart, and rows are cut 2 µm around the slices.

Spine
~~~~~

The wire count at the worst point and the track budget are derived in
:doc:`spec` (Spine height): about 1,710 wires, at 60% of the M4 tracks and
of the M6 tracks that the power straps leave, need 82.7 µm. The top's grid
keeps to that budget. M4 carries no straps. The M6 straps are 0.288 µm wide,
a VDD and a VSS strap every 6.144 µm (96 tracks), and each strap with its
spacing takes about six tracks, so they take 12 of 96 tracks, an eighth.

The top's own logic lies in the spine. The placer puts the ingress and the
return bus's input register at the west end, the return bus's centre register
and the control registers in the middle, and the arbiter, the east gather
stage and the DRS stage in the east half. The demand tag table has only a
write port and a read port to the rest, so the placer would leave its 2,048
flops at the centre, where the return and gather stages sit. A region holds it
to the east end (east of the middle of column 3) during global placement, and
is removed before repair, because repair buffers join no group and the
legalizer would push them out of it.

Pins
~~~~

Pins sit on the tracks of their layer. Consecutive bits alternate between two
layers, so each layer carries every second bit, and every bus is in bit order.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Edge
     - Pins
     - Ports
     - Placement
   * - west
     - 607
     - ``m2s_*``, ``bret_*``
     - M4 and M6, in the spine's band (1 µm inside each end), 0.135 µm apart
   * - east
     - 596
     - ``breq_*``, ``drs_*``
     - M4 and M6, in the spine's band, 0.138 µm apart
   * - south
     - 499
     - ``axil_*``, ``clk``, resets, ``ctl_phase``, ``scan_*``
     - M5 and M7, 0.192 µm apart over 95.8 µm, with ``clk`` on M7 over the
       channel between slices 1 and 2
   * - north
     - 0
     -
     -

On the south edge the chains of slices 0, 4, 1 and 5 and the AXI4-Lite port
lie west of ``clk``, and the resets, ``ctl_phase``, ``scan_en``, the top's own
chains and the chains of slices 2, 6, 3 and 7 lie east of it. A slice's chain
output carries the functional port budget of 625 ps too, so each slice's
chains sit on the side of its column.

Power grid
----------

The grid is built by ``flow/srf_top/pdn.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Layer
     - Shapes
   * - M1, M2
     - rails on the rows, 0.018 µm
   * - M5
     - straps 0.12 µm, a pair every 5.4 µm, in the spine, channels and margins
   * - M6
     - straps 0.288 µm, a pair every 6.144 µm, in the spine, channels and margins
   * - M7
     - straps 0.544 µm, VDD and VSS 5.376 µm apart, over the whole die,
       joined to the slices' M6 stripes
   * - M8
     - straps 1.6 µm, VDD and VSS 4 µm apart
   * - M9
     - straps 1.6 µm, VDD and VSS 4 µm apart, under the bumps

The vias from M6 to M7 have a cut pitch of 0.078 µm and those from M8 to M9
0.114 µm, because the default arrays break the cut spacing rules there.

The grid is fed from a checkerboard of 16 µm bumps at a 34 µm pitch,
16 columns by 8 rows, with VDD where the row and column indices add up to an
even number. Each rail has 64 bumps, 48 µm apart on the diagonal. Each bump
feeds the M9 straps of its net that run under it, two for each bump, so each
rail has 128 source points. ``pdn.tcl`` writes the bumps to ``bumps.csv`` and
the source points, in the form of the sign-off configuration's
``power.sources``, to ``power_sources.toml`` in the run's folder.

The top's share of the drop limit is 1.5%. A first analysis of the placed top
gave 0.93% on VDD and 0.81% on VSS. It is an estimate: each slice was taken
as 25 mW at its M6 stripes and the top's cells at an input activity of 0.2,
with the layer resistances of the flow's estimate.

Scan
----

After the floorplan every flop of the top is rebuilt as the scan flop of its
drive (``SDFHx1`` to ``SDFHx3``) under its own name, with its shift enable on
``scan_en``. After a first global placement the flops are stitched by place
(``flow/srf_top/scan_stitch.tcl``). Core and control flops are chained apart.
Each group is cut west to east into chains of equal length, and each chain is
ordered nearest first from its scan input. No chain ends on the first stage of
a reset synchronizer (``u_reset.core_sync[0]``, ``u_reset.ctl_sync[0]``). The
scan flop has only an inverted output, so the chains invert.

Once the clock tree is built, ``flow/srf_top/scan_reorder.tcl`` orders each
chain again by the leaf of the tree that clocks its flops. A chain keeps its
flops and its ports, the leaves follow one another nearest first from the scan
input, and so do the flops of each leaf, so most hops share their whole clock
path and need no hold buffer. Each scan input is then wired straight from the
last flop's output, and repeaters that served only the old hops are removed.
In run ``top-8`` the reorder cut the hops between two leaves from 7,639 to
1,564, and the tree step added 2,759 hold buffers, against 4,684 in ``top-7``.

Where a chain's scan output hangs behind repeaters that logic shares, the last
flop keeps its place and the flops before it are ordered again. Until release
1.1 such chains were left as stitched, 20 of the 34 in run ``base``. The
leaves of the early branch go last in each chain, so that a chain leaves the
early group only at its scan output, since a hop from an early flop to a
normal one loses hold by the advance.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Flops
   * - 32 core chains
     - ``scan_in[191:160]`` to ``scan_out[191:160]``
     - 376 each (the last 370)
   * - 2 control chains
     - ``scan_in[193:192]`` to ``scan_out[193:192]``
     - 284 and 283

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Target
     - Script
     - Result
   * - ``top-synth``
     - ``tools/synth.tcl``
     - ``build/srf_top/synth/srf_top.v``, slices as black boxes
   * - ``top-floorplan``
     - ``floorplan.tcl``, ``scan_replace.tcl``, ``pdn.tcl``
     - ``2_1_floorplan``, ``2_3_pdn``, bumps and source points
   * - ``top-place``
     - ``place.tcl``, ``scan_stitch.tcl``
     - ``3_1_global.def``, ``3_2_stitched.def``, ``3_3_resized.def``,
       ``3_4_placed``, the setup report
   * - ``top-route-check``
     - ``route_check.tcl``
     - ``3_5_groute``, congestion report, nets across the spine
   * - ``top-cts``
     - ``cts.tcl``, ``early_clock.tcl``, ``scan_reorder.tcl``
     - ``4_1_tree.def`` (the tree alone), ``4_1_cts``
   * - ``top-groute``
     - ``route.tcl`` (global)
     - ``5_1_grt``, its guides, congestion and antenna reports
   * - ``top-route``
     - ``route.tcl`` (detail), ``fill.tcl``
     - ``5_2_route``, ``5_3_fill`` with its netlist and SPEF
   * - ``top-eco``
     - ``eco.tcl``
     - ``6_1_eco``, a repair round on sign-off's extraction
   * - ``top-hold``
     - ``hold_eco.tcl``
     - ``6_2_hold``, the last hold repair on sign-off's constraints and
       SPEF of ``6_1_eco``
   * - ``top-budget``
     - ``budget_eco.tcl``, ``flow/flat_timing.tcl``
     - ``6_3_budget``, a buffer ahead of each slice input pin that flat
       timing finds under its group's minimum input delay, and a buffer
       again at each input port that meets logic with none
   * - ``top-final``
     - ``gds.py``
     - ``build/srf_top/final/srf_top.def``, ``.v`` and ``.gds``
   * - ``top-picture``
     - ``picture.tcl``
     - ``doc/figures/srf_top_placed.png``, ``srf_top_routed.png``

``top-final`` takes ``6_3_budget`` unless ``TOP_LAST`` names another stage. Every stage writes its reports beside its database: slack in each mode
and corner, the limits that fail, and the worst 20 setup and hold paths
(``STAGE_setup.rpt``, ``STAGE_hold.rpt``).

Placement runs global placement twice (before and after stitching), then
buffers the ports, repairs slew, capacitance, fanout and setup, and legalizes.
The flow leaves ``scan_en`` free, so that repair gives it a buffer tree, and
passes its own paths by, because they belong to the shift mode. The tree has
791 buffers over 12,763 loads, with a fanout of 43 at most.

Every stage from the floorplan on has the layout tool's repairs answer to the
limits and the clocks alone. By default the tool also buffers nets into and
over hardened blocks against crosstalk, which no limit of this design asks
for. On the first routed run that took 32,662 buffers at global route and
overflowed by 2,152 tracks, and at placement it cost about 10,000 cells
(``runs/top-6-first-tree.rst``).

Timing from the clock tree on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement times the functional mode at the slow corner. From the clock tree
on, every stage reads both constraint files (``func`` and ``shift``) at the
slow and the fast corner, four scenes in all, with the slice's SS and FF
views, and repairs setup and hold over all four. These stages set
``::clock_tree_built`` before the constraints are read, so the port budgets
count from a register at the mean clock arrival.

Hold repair mends only the ends that miss its margin of 2 ps. A larger margin,
or the tool's default padding of ends that meet narrowly, put a buffer on most
scan hops between two leaves of the tree, and most of those lie in the
crowded east half of the spine.

Clock tree
----------

``cts.tcl`` builds one tree from ``clk``, which enters on M7 at the south
middle, to every slice's ``clk`` pin and every register and clock gate of the
top. The tree uses LVT buffers from ``BUFx4`` to ``BUFx24``, with a
``BUFx24`` at the root, and its skew among the registers is bounded at 50 ps,
because the layout tool otherwise spends skew on timing. The slices are sinks
of the same tree, and the tree builder clocks each slice's pin early by the
insertion delay that its timing view gives, so that the slice's own registers
land near the top's.

``ctl_clk`` stays a generated clock at the output of the divider's clock gate
(``u_clock``). It takes its source latency from the propagated core tree up to
that gate, and no latency is set by hand.

The figures below are from run ``top-8`` on extracted wires after the repair
round, with the slice's views from its routed layout.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - SS
     - FF
   * - mean clock arrival at the top's registers (``core_clk``)
     - 389.6 ps
     - 244.2 ps
   * - arrival at the slices' ``clk`` pins, early to late
     - 189 to 227 ps
     - 123 to 149 ps
   * - the slice's own insertion delay, by its view
     - 187 to 234 ps
     - 115 to 152 ps
   * - ``ctl_clk`` source latency at the divider's gate
     - 283 to 325 ps
     -
   * - ``ctl_clk`` latency at its registers
     - 353 to 418 ps
     -

A slice's registers are clocked at the pin's arrival plus its insertion, about
400 ps at SS, within about 20 ps of the top's mean. The tree has 646 buffers.
The tree builder reports 23 ps of skew among the top's registers, and the
timer, with the derates, 92 ps.

The tree costs hold buffers at the ports. The input and output budgets have a
minimum of 0 ps against the mean arrival, and with the derates of 5% each way
an input that goes through one buffer to a register misses hold by about
55 ps at SS. Of the 2,832 hold buffers in the final layout of run ``top-8``,
2,585 serve the inputs ``bret_data`` and ``m2s_req``.

Early branch
~~~~~~~~~~~~

From release 1.1 the registers behind the west ports are clocked ahead of the
mean from a branch of their own, which ``early_clock.tcl`` builds once the
tree stands. The group is found from the ports. It holds the registers that
``m2s_*`` and ``bret_*`` reach first (592: the ingress and return input
registers with ``ready``, ``head_valid``, ``in_valid`` and
``evt_opcode_drop``), and the registers of the same unit that these alone
load (583: the parking register and the steering register). The centre
register, the credit counters and the return pins of slices 0, 1, 4 and 5
stay on the tree, and their hops from the group are long. The group's four
clock gates get trees of their own, built again with a bound of 5 ps. A trunk
of ``BUFx16f`` buffers, one every 70 µm, runs to them from the output of the
root buffer, where every path of the tree still shares its cells, and the
tree builder balances the gates and the five ungated registers below it.

The trunk comes out 64 to 88 ps ahead of the mean at SS. The branch is then
trimmed one cell at a time, nearest the register first: a cell takes the next
Vt or buffer size where that brings the registers nearer a band of 52 to
55 ps ahead at SS (``early_trim.tcl``). RVT slows a cell about twice as much
at SS as at FF, so the trim keeps much of the advance at FF, where hold is
judged. The global routes and the extraction load the long trunk less than
the placement's estimate, which put the branch 6 to 20 ps further ahead at
SS, so ``route.tcl`` trims it again on the global routes and ``eco.tcl`` on
the extracted wires, there by Vt alone, because no cell may change its size
once the fillers stand.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Early branch, run ``early-2`` after the repair round
     - SS
     - FF
     - Bound
   * - mean arrival
     - 369.0 ps
     - 235.2 ps
     -
   * - the group ahead of the mean
     - 49.6 to 57.5 ps
     - 26.0 to 39.4 ps
     - 62.5 ps at sign-off
   * - hold, first hop out of the group (``u_ingress.req_valid[0]``)
     -
     - +21.4 ps
     -

Hold at the ports needs more than that at FF. With the port's input buffer
as its only cell, a bit needs its register about 31 to 33 ps ahead of the
mean at FF for 5 ps of hold. At SS the bound of sign-off (5% of the period)
caps the same register at 62.5 ps, and no mix of Vt in the branch gives both
with the branch's spread at FF. ``bret_data`` still takes about one hold
buffer a bit, where release 1.0 had four or five, and the west ports hold 662
in all against 2,746 (``runs/top-11-early-clock.rst``).

Two more approaches were tried on a version of this flow that is kept as
``runs/top-16-west-ports.patch`` and not applied. One fills the band up to
59.5 ps at SS. The other cuts each bit's need: the registers that the west
ports reach first take ``SDFHx4``, whose hold time at FF is about 1 ps
against 4 to 5 ps for ``SDFHx1``, the ports' own buffers take ``BUFx4``,
both held through the setup repair, and the repair round removes the west
port hold buffers that the extracted wires show to be unneeded. Together
they leave one hold buffer a ``bret_data`` bit, 536 at the west ports and
the early edge on the 1.1 slice. The branch then comes so far ahead at FF
that the return data reaches the west slices 4.6 ps after their mean, under
the slice's minimum input delay of 6 ps, so the two budgets have to be
settled together first (``runs/top-14-fill-bound.rst`` to
``runs/top-16-west-ports.rst``).

The tree step removes every clock buffer that the branch leaves without a
load, its parents too where that empties them. On run top-13 that was three
leaf buffers.

The last stage (``6_2_hold``, ``hold_eco.tcl``) repairs hold once more on
what sign-off timed. Sign-off times one corner a session and counts the port
budgets from the register nearest that corner's mean, while the flow's
sessions hold two corners and pick another register. At FF on run top-13,
sign-off's pick arrived 6 to 7 ps earlier, and one scan input missed hold by
0.2 ps in shift mode. ``make top-hold`` runs sign-off's slack check on the
repaired top, reads the constraints that it wrote for each mode at FF, with
the reference register named in them, and its SPEF, and repairs what misses
there to 1 ps (two hold buffers on top-13).

``reports.tcl`` reports the group at every stage from the tree on: its
offsets from the mean at SS and FF, the worst hold from the group into the
rest at FF in both modes, and the worst setup into the group at SS.

Routing
-------

``route.tcl`` routes signals on M2 to M7. M8 and M9 carry the supply grid and
the bumps alone, and clock nets use M4 to M7. Global routing keeps a quarter of
every layer for the detailed router, as at placement, and then repairs setup,
hold and the limits on the global routes, places the new cells and routes
their nets again. The ASAP7 technology LEF gives no antenna rules, so the
antenna check finds nothing. Detailed routing runs until no marker is left,
and the tool's own repair mends what remains.

``fill.tcl`` fills every row with ``FILLER`` and ``FILLERxp5`` cells of the
row's Vt, writes the database, DEF and netlist, and only then extracts the
wires, because extraction drops the router's patches. Decap cells are left
out, since after routing they can break the spacing to wires.

``eco.tcl`` is one repair round on the routed top, on sign-off's own
extraction. The make rule copies the filled top to a layout folder of its
own (``eco_input``), and ``signoff run --only parasitics`` extracts it with
the vias' resistance, which this flow's extraction leaves out. The round
removes the fillers, repairs slew and capacitance with 10% to spare, setup to
5 ps and hold to 5 ps (``TOP_HOLD_MARGIN``), and routes the changed nets again
from what is left of their wires. Both modes hold ``scan_en`` constant, so
the limits are repaired with that case analysis lifted, because otherwise no
repair sees the slew on the scan enable's tree. ``TOP_ECO_SPEF=`` (empty)
repairs on this flow's extraction instead. On run ``top-10`` the round took
111 hold buffers and three larger inverters on the scan enable's tree
(``runs/top-10-signoff-eco.rst``).

.. figure:: figures/srf_top_routed.png
   :width: 100%

   The routed top of run ``top-12``, the release 1.1 layout at commit
   8212509 (not yet signed off), drawn by ``make top-picture``. Most of the
   spine's wiring shows as M7 (pink), which lies on top. The south pins run up
   M7 over slices 1 and 2, where the slices leave M7 free.

GDS
---

``gds.py`` streams the final DEF with KLayout, by the platform's technology
file and layer map, and takes each cell's layout from the kit's GDS and the
slices' from ``build/srf_slice/final/srf_slice.gds``. LEF and GDS files are
named in full, because the reader takes relative names from the DEF's folder
and a file missed so costs the vias or a cell's layout with no more than a
warning. Pins are on datatype 251 and their labels on datatype 2, as the
platform's layer map puts them. Datatype 16 is a device layer of the ASAP7
cells, so the copy of pin shapes from datatype 16 to 20, which a sky130
partition needs, must not be made here.

``fakeram7_128x64`` inside the slice has no layout in the kit and stays an
empty cell, which sign-off takes as a black box. Until the slice has its own
GDS, ``srf_slice`` is an empty cell too, and the top's GDS is incomplete.

Results at placement
--------------------

The figures in the first table are from run ``top-5`` (``runs/runs.rst``), at
the slow corner with ideal clocks and the slice's views from its placed
layout. Run ``top-7`` placed with the slice's routed views and with the
repairs held to the limits: +66.8 ps, 48,737 cells besides the taps, and a
timing-driven growth of 17% in place of 41%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target
     - Placed
   * - setup WNS
     - about -62 ps or better
     - +53.8 ps
   * - setup TNS
     -
     - 0
   * - hold WNS (ideal clocks)
     -
     - +16.7 ps
   * - synthesized cells (slices apart)
     - at most 1.5 × 32,000
     - 31,974
   * - placed cells, taps apart
     -
     - 59,935
   * - SLVT share of placed cells
     - at most 28%
     - 3.0%
   * - global-route overflow
     - none
     - 267 tracks on 267 edges
   * - nets across the spine, worst cut
     - about 1,710
     - 2,779

The overflow is counted against the router's capacity less its 25% reserve,
and every edge over it still has free tracks. The worst cuts lie between
columns 2 and 3 and across column 3. About 1,060 of the nets between columns
2 and 3 are the gather outputs of slices 3 and 7, which run west to the east
gather stage, because its five-way merge is one AND-OR per bit and has no
merge point at column 2. The nets across a cut also count the local nets of
the units that straddle it, such as the tag table at the east end.

Placement adds about 28,000 buffers to the 31,974 cells of the netlist.
Timing-driven global placement grew the cell area by 41% with the slice's
views, against 11% with the estimate, whose inputs asked for 50 ps of setup.
The slice's budgets leave the top 150 ps into its configuration and
acknowledgement inputs (``cfg_age_limit`` needs up to 1,027 ps of setup in the
slice), and 350 ps into its request and return inputs (:doc:`flow`, Port
budgets). Traced back to their first driver that is not a buffer, about 7,000
of the buffers serve the gather outputs of the slices, 6,200 of them for the
slices of columns 0 and 3, whose lines run to merge stages away from their
column. The return bus takes 3,800, the DRS stage 2,000, ``scan_en`` 1,300 and
the scan inputs of the slices 800.

Results after routing
---------------------

The figures are from run ``top-8``, on the RTL with the gather merge at column
2 and with the chains reordered by leaf. Setup is at SS and hold at FF, each
the worst of the two modes. The routed figures are on the flow's own
extraction by the platform's rules, not sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 16 16 16

   * - Stage
     - Setup WNS
     - Hold WNS
     - Overflow
     - Router markers
     - Cells, taps apart
   * - placed (ideal clocks)
     - +51.6
     - +17.4
     -
     -
     - 48,945
   * - clock tree, repaired
     - +36.1
     - +2.4
     -
     -
     - 51,565
   * - global route, repaired
     - +48.5
     - +2.4
     - 216
     -
     - 51,670
   * - detailed route
     - +48.4
     - +2.4
     -
     - 0
     - 51,670
   * - filled, extracted
     - +73.8
     - -0.9
     -
     - 0
     - 51,670
   * - repair round, extracted
     - +73.8
     - +2.7
     -
     - 0
     - 51,675

Times are in ps and overflow in tracks. The overflow is counted against the
router's capacity less its 25% reserve. Every edge over it still has free
tracks, and the router rates its tightest place, at (468.5, 128.8) µm, at
100% of what detailed routing can fill. The overflow lies between x = 400 and
425 µm, at the channel between columns 2 and 3, and between x = 475 and
500 µm, where the tag table, the east gather stage and the DRS stage meet.
2,784 nets cross x = 412.7 µm and 2,828 cross x = 481.5 µm. Detailed routing
laid 1,624,261 µm of wire and 711,377 vias, ended with no marker after five
passes, and took 29 s on six threads.

Budget ECO
----------

Each group of slice inputs has a minimum input delay in the slice's
constraints, counted from the mean clock arrival at the slice's own
registers (:doc:`flow`, minimum input delays). The top must deliver no bit
earlier, and flat timing checks that on every instance. The top's repairs
cannot see it: they time the slice by its view, whose hold checks hold only
what the slice needs after its own padding. A data check or a minimum delay
on the view's pins counts from the top's late clock arrival at the slice pin
and the view's hold time, a frame that differs from flat timing's by more
than the misses themselves (``runs/release-1.1.rst``).

So the last stage, ``6_3_budget`` (``budget_eco.tcl``), works in flat
timing's own frame. Flat timing of ``6_2_hold`` at FF in both modes, with the
slice's own extraction, lists every slice input pin's earliest arrival
(``slice_inputs_by_pin.tsv``). Each pin under its group's minimum plus
``TOP_BUDGET_MARGIN`` (2 ps) gets a chain of ``BUFx2`` right ahead of it, on
its own branch of the net, sized to its shortfall. The stage adds one buffer
a round to every pin still short, and times the pins again on the
placement's estimate, which follows the extraction rules; a pin leaves the
rounds once its earliest arrival has moved by its shortfall, and at most
``TOP_BUDGET_ROUNDS`` (6) buffers stand at one pin. One buffer moves a pin
by 15 to 22 ps there. The changed nets are routed again, and flat timing of
the result, with sign-off's extraction of the slice, checks every minimum
once more. The margin covers the difference between the two extractions of
the slice and the arrivals that rerouting moves.

On run top-18 the stage took 18 buffers, all on ``u_slice_4/ret_data``, and
moved the earliest return data there from 4.4 ps to 8.3 ps against 6 ps
(``runs/top-18-budget-eco.rst``). Since run ``slice-10`` four groups of the
slice take their minimum from the slice's side (``ret_data`` 30.8 ps,
``req_*`` 17.2 ps, ``ret_*`` 10.1 ps, scan 29.4 ps), and the top pads them
where it delivers them earlier: on the west instances ``u_slice_0`` and
``u_slice_4``, which take the return data and the requests from the early
branch, and at a few scan inputs (``runs/top-19-slice-minimums.rst``).

Port buffers
------------

Sign-off's electrical check asks for a buffer or an inverter at every
digital port. Placement buffers the ports, but a later setup repair may
rebuild a port's cone and merge its buffer into a gate: on run top-19 the
repair on the global routes left ``bret_valid`` driving an ``AND2x4``, and
the top's sign-off run failed on it. So the budget ECO stage, which follows
the top's last repair, also walks every input port but the clocks. A port
whose loads include a cell that is neither a buffer nor an inverter gets a
``BUFx2`` (``TOP_PORT_CELL``) ahead of all its loads before the changed nets
are routed again. On the layouts of top-19 that is ``bret_valid`` alone
(run top-20, ``runs/top-20-port-buffer.rst``).

Open items
----------

Global route overflows the router's reserve between columns 2 and 3 and at
the east end, and the spine carries about 2,780 nets at its worst cut
against the plan's 1,710 (DR-9). Detailed routing ends with no marker.

Of the top's hold buffers in release 1.0, 2,479 sat on ``bret_data`` and 227
on ``m2s_req`` at the west end (R3-2 in :doc:`design_review`). With the early
branch the west ports hold 662 and the top 1,051 in all, against a target of
300 at the west ports and the branch's edge (``make hold-check``).
