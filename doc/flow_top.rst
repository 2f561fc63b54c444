Top-level layout
================

The top (``srf_top``) places the eight hardened slices in two rows of four
and puts its own logic, about 32,000 cells of which 12,600 are flops, in the
spine between the rows. The slices are hard macros to the top. The top
reads the slice's own abstract and timing views once ``make slice-views`` has
written them, and until then an abstract and a timing view that
``flow/srf_top/slice_estimate.tcl`` writes from the slice's port list. The
slice's views are still written from its placed layout, before its clock tree,
so every timing figure below is an estimate.

The flow is a set of Tcl scripts in ``flow/srf_top/`` run by make
(``flow/srf_top/top.mk``). Each stage is a session of the layout tool that
reads the last stage's database and writes its own, with a DEF beside it.
The tool commands stand in ``tools/`` (:doc:`flow`).

.. figure:: figures/srf_top_placed.png
   :width: 100%

   The placed top, drawn by ``make top-picture``. The south row is slices 0
   to 3, the north row slices 4 to 7, and the top's cells fill the spine.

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

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Flops
   * - 32 core chains
     - ``scan_in[191:160]`` to ``scan_out[191:160]``
     - 376 each (the last 356)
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
   * - ``top-picture``
     - ``picture.tcl``
     - ``doc/figures/srf_top_placed.png``

Placement runs global placement twice (before and after stitching), then
buffers the ports, repairs slew, capacitance, fanout and setup, and legalizes.
The flow leaves ``scan_en`` free, so that repair gives it a buffer tree, and
passes its own paths by, because they belong to the shift mode.

Results at placement
--------------------

The figures are from run ``top-5`` (``runs/runs.rst``), at the slow corner
with ideal clocks and the slice's views from its placed layout.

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

Open items
----------

The clock tree, routing and the ECO scripts are not written yet. The slice's
views come from its placed layout and have no typical corner yet, so timing
into and out of the slices changes with its clock tree. The drop figure above
is an estimate, and the sign-off drop analysis has not been run.
