Slice flow
==========

The slice (``srf_slice``) is hardened once and placed eight times under the
top. It holds the match table, the entry state, the pending-demand queue and
the staging buffer with its four ``fakeram7_128x64`` macros. The flow takes its
RTL through synthesis, floorplan, power grid, scan, placement, clock tree and
routing to a GDS, and writes the views that the top reads. It is a set of Tcl scripts in
``flow/srf_slice/`` with shared procedures in ``flow/lib/``, run by the
``Makefile``. Each layout stage is a session of its own that reads the last
stage's database and writes a database, a DEF and a netlist. The tool commands
and their versions are in ``tools/``.

Size
----

The first synthesis of the full RTL, at ``ENTRIES`` = 64, gave 20,454 cells
with the four macros, and the netlist has stayed within 30 cells of that as
the RTL settles. The
planned size is about 25,000 cells, so ``ENTRIES`` stays at 64, the top of the
accepted range.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Synthesis
     - Placement
   * - cells (macros and taps apart)
     - 20,427
     - 23,248
   * - flops
     - 6,022
     - 6,022 scan flops
   * - clock gates (ICG, from the RTL)
     - 80
     - 80
   * - cell area
     - 3,309 µm²
     - 4,015 µm² with 1,784 taps
   * - macros
     - 4, 1,444.6 µm² by their LEF
     - 4
   * - SLVT share of the cells
     - 1.6%
     - 3.7%

Synthesis reads the slow corner's libraries of all three Vts, RVT first, with
the macro's view last because the first library sets the units. It keeps
every register under its own name and polarity, and keeps the clock gates that
the RTL instantiates. Scan flops, clock-gate cells other than those of the RTL,
``DFFHQx4`` (which has no scan twin) and the crowded x1p and xp sizes are
barred. The layout's repairs raise the SLVT share to 3.7%, against the
specification's limit of 28%.

Outline
-------

The core was sized at the RTL freeze so that the cells as they stand at
placement fill 52% of it together with the macros, and it is held at that
size since, because the top's outline and the locked die limit follow from
it. The floorplan still reports the core that 52% would give for the
present netlist (123.444 × 83.970 µm), and the utilization follows from the
cells (52.6% at the floorplan). The area that the sizing counts adds to the
synthesized cell area what
the flow adds before any repair: the scan swap (each ``DFFHQNx1`` of
0.2916 µm² becomes an ``SDFHx1`` of 0.3645 µm²), a buffer at each port but the
clock, and the taps.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Area
   * - synthesized cells
     - 3,309.0 µm²
   * - scan swap
     - 439.0 µm² (6,022 flops)
   * - port buffers
     - 91.6 µm² (1,256 ``BUFx2``)
   * - taps (estimate)
     - 44.8 µm² (1,535, against 1,784 placed)
   * - macros
     - 1,444.6 µm²
   * - sum
     - 5,329.0 µm², so the core is 10,248 µm² at 52%

The shape follows from the top's outline, which must stay at 2:1. With four
slices of width *w* and 10 µm channels and margins across, and two slices of
height *h* with 10 µm margins and the 84 µm spine up, the outline is
50 + 4\ *w* wide and 104 + 2\ *h* high. A ratio of 2:1 then needs
*w* − *h* = 39.5 µm, which holds for the core as for the die because both add
the same margin. The core is solved from *w* · *h* and *w* − *h*, then rounded
to whole rows (0.27 µm) and sites (0.054 µm).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - core
     - 122.904 × 83.430 µm (10,253.9 µm², 309 rows)
   * - die
     - 125.064 × 85.590 µm, the core 1.08 µm (four rows) inside the die
   * - placed utilization
     - 53.25% (cells, taps and macros over the core)

The placed figure is 1.3 points over 52% because the repair steps add buffers.
The floorplan check, which judges the placement, accepts 51% to 55%. The
tree and the timing repairs behind it add another 3.1 points, mostly hold
buffers, so the routed slice stands at 56.3%.

Macros
------

The four macros sit in a block centred across the slice, with 14 µm of rows
between the top of the core and their halos, in two columns with a 20 µm
data-path channel between them. Every
``fakeram7_128x64`` pin is on its left edge (M4), so the west column is
mirrored (its pins face east) and the east column is not (its pins face
west), and all four pin edges face the channel. The upper pair is also
mirrored about the seam between the pairs, so the address, enable and clock
pins of all four macros, which take the same signals, meet in the middle of
the channel. Banks are found by their master and ordered by name.

.. list-table::
   :header-rows: 1

   * - Bank (``u_staging.bank[m]``)
     - Place
     - Orientation
     - Origin (µm)
   * - 0
     - west, upper
     - R180
     - 35.812, 46.920
   * - 1
     - west, lower
     - MY
     - 35.812, 24.240
   * - 2
     - east, upper
     - MX
     - 72.532, 46.920
   * - 3
     - east, lower
     - R0
     - 72.532, 24.240

This follows the data. A line arrives on ``ret_data`` in the west half of
the pin edge and is held in the fill buffer (1,024 flops) under the pins. Its
beats go down the channel to ``wd_in``. Read beats come back up the channel
from ``rd_out`` to the beat and output registers (768 flops) under the
``gat_data`` pins in the east half. The 14 µm strip above the macros holds
these wide registers. The match table (2,752 key flops and its compare)
fills the south part and the sides away from the spine, and only its six-bit
index reaches the channel. After placement 74% of its flops and gates lie in
the south half and the rest beside the macros. A region that held all of them
to the south half crowded the rest of the logic around the macros and
overflowed a trial global route (run slice-3-match-guide), so the flow leaves
them to the placer.

Each macro has a 2 µm halo inside the slice. The rows are cut around it, and a
placement blockage over the same area keeps global placement out. The rows
beside the macros (33 µm at the sides, 16 µm in the channel) are longer than
14 µm, so no row
beside a macro is left without a tap, and the pairs are 1.08 µm apart so that
snapping their pins to the M4 tracks cannot make them touch.

Pins
----

All 1,257 signal pins are on the north edge, which faces the spine in the
south row and, mirrored, in the north row. They run west to east in the order
of the spine's units, each bus in bit order.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Ports
     - From west (µm)
     - Unit at the top
   * - ``req_*``, ``crd_req``
     - 1.0 to 7.1
     - ingress at the west end
   * - ``ret_valid``, ``ret_entry``, ``ret_miss``, ``crd_fill``
     - 7.2 to 8.0
     - return bus
   * - ``ret_data[511:0]``
     - 8.1 to 58.1
     - return bus
   * - ``rst_n``, ``cfg_*``, ``evt_*``, ``clk``
     - 58.2 to 60.4
     - port register, clock trunk at the middle
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 60.5 to 64.4
     - chains to the south middle
   * - ``gat_data[511:0]``
     - 64.5 to 114.5
     - gather bus, running east
   * - ``gat_valid``, ``gat_tag``, ``gat_ready``
     - 114.6 to 116.3
     - gather merge point
   * - ``bq_*``
     - 116.4 to 124.0
     - port register, arbiter at the east end

Consecutive pins alternate between M3 and M5, each on a track of its layer,
0.098 µm apart, so each layer has a pin every 0.196 µm: every 5.4 M3 tracks
and every 4.1 M5 tracks, 18% and 24% of the tracks at the edge. The pins are
0.288 µm long. The other three edges carry no signal pins. The supply pins are
the M6 straps.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Layer
     - Shapes
   * - M1, M2
     - rails on the rows, 0.018 µm
   * - M4
     - the macros' own supply stripes, 0.768 µm apart
   * - M5
     - straps 0.12 µm, a VDD and VSS pair every 5.4 µm, and every 2.7 µm over
       the macros
   * - M6
     - straps 0.288 µm, a pair every 5.4 µm across the whole die, which are
       the slice's supply pins for the top's M7 straps

The denser M5 straps over the macros cross every M4 stripe, and the power-grid
stage fails if any stripe of a macro's supply pins is left without a via. The
macro grid's halo is 0.5 µm, under half the seam between the pairs, because
two macro grids whose halos overlap drop their straps in the overlap. The
slice's share of the IR-drop limit is 1.0% (6.3 mV at 0.63 V) with 3 mW in
each macro. The drop has not been analysed yet.

Scan
----

After the power grid, every flop becomes the scan flop of its drive
(``DFFHQNx1`` to ``SDFHx1`` and so on) under its own name, with SE on
``scan_en``. The scan flop, like the plain one, has only an inverted output,
so data keeps its polarity. After a first global placement the flops are
split into 20 groups of equal size by halving the longer side of their area
again and again, each group is ordered as a snake through horizontal bands,
and the groups are numbered west to east. Chain *c* runs from ``scan_in[c]``
to ``scan_out[c]``. A chain never ends on ``reset_n_q``, the register that
takes ``rst_n``, as on a synchronizer's first stage. The scan outputs keep the
buffer that synthesis put behind the constant, and its input moves to the
chain.

There are 20 chains of 301 or 302 flops, within the limit of 400. A chain of
odd length inverts. The run's ``scan_report.txt`` lists each chain's length,
inversion, first and last flop, and its order as stitched.

Once the clock tree is built, the tree step orders each chain again by clock
leaf (``flow/lib/scan_reorder.tcl``, shared with the top). A chain keeps its
flops and its ports, and the leaves follow one another nearest first from the
scan input, so most hops join two flops that share their whole clock path.
Stitched by place alone, the chains changed leaf at 80 to 276 of their 301
hops, and the staging buffer's hops between the two lines' clock gates took
most of the 988 hold buffers on scan paths. Ordered by leaf, they change 16 to
73 times, and 126 hold buffers remain on scan paths. The tree step's log gives
each chain's changes, and the scan check reads the chains' lengths from it. ``scan_en`` gets a buffer at
its port, and the repair step builds its tree: 335 buffers to 6,102 shift
enables (the flops' and the clock gates'), at most 45 loads each.

Port budgets
------------

Every port budget counts from the mean clock arrival at the registers and is
derived from the top's pipeline. The slice registers its outputs, and the top
drives the slice's inputs from registers. The delays below were taken at the
slow corner: a top register's clock-to-output of 54 ps (``DFFHQNx2``, LVT),
and 56 ps for each 100 µm of M6 driven by a ``BUFx8`` (42 ps with a
``BUFx12f``). Each budget adds 5% for the late derate and 30 ps for the spread
of the top's port registers around their mean, which sign-off allows on
ASAP7.

.. list-table::
   :header-rows: 1
   :widths: 27 10 10 53

   * - Ports
     - Dir
     - Budget
     - Derivation
   * - ``req_*``
     - in
     - 350 ps
     - ingress register at the west end to slice 3, about 400 µm:
       54 + 224 + 14 + 30 = 322 ps
   * - ``ret_*``
     - in
     - 350 ps
     - return bus registers at the west edge and the centre, up to 210 µm,
       with the fan-out to both rows and the slice decode of ``ret_valid``:
       about 250 ps, given the same budget as the requests
   * - ``gat_valid``
     - out
     - 1,065 ps
     - the merge point's round robin over the column's valids comes back as
       ``gat_ready`` in the same cycle, so the slice puts its valid on the pin
       within 150 ps of the clock (clock-to-output, the port buffer and up to
       60 µm of wire): 1,250 − 35 − 150 = 1,065 ps. The capture at the merge
       point's register alone needs about 440 ps.
   * - ``gat_ready``
     - in
     - 500 ps
     - those 150 ps, 130 µm out to the merge point (73 ps), the round robin
       (about 150 ps), 130 µm back (73 ps), derate (20 ps) and spread (30 ps):
       496 ps
   * - ``gat_tag``, ``gat_data``
     - out
     - 350 ps
     - 130 µm to the merge point, the AND-OR merge and the stage register:
       about 200 ps, given the requests' budget
   * - ``bq_*``, ``crd_*``, ``evt_*`` out, ``bq_ack*``, ``cfg_*``, ``rst_n`` in
     - both
     - 150 ps
     - the top's port register beside the slice (``srf_top_slice_port``),
       within 60 µm of its pins: 54 + 34 + 4 + 30 = 122 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - both
     - 820 ps
     - the top's scan ports have 625 ps at its south edge, and the route to
       the slice takes up to 350 µm: 625 + 195 = 820 ps

In shift mode every port has 5,250 ps: the top's 5,000 ps at its ports and
250 ps of route. The driver is ``BUFx4_ASAP7_75t_R`` and the load 5 fF. The
derates are 5% on cells and nets, and 10% on the macros' cell delays, because
their view is typical only.

Minimum input delays
~~~~~~~~~~~~~~~~~~~~

In the block every slice input is driven by a top register, so it arrives a
clock-to-output and a wire after the top's clock edge. Each group of inputs
has one minimum input delay, counted from the mean clock arrival at the
slice's registers, in both modes and at every corner. The figures stand in
both constraint files (``min_input_delays``) and, as the first figure of each
port entry's ``input_ns``, in the slice's sign-off configuration. They are a
requirement on the top: flat timing writes each instance's earliest arrival
by group (``slice_inputs_by_instance.tsv``), and ``scripts/check_budgets.py``
fails where one is below its group's minimum. ``make budget-check-fault``
holds ``cfg_*`` under its minimum at ``u_slice_4`` and must fail; CI runs it.
The top meets the minimums by a last ECO in flat timing's own frame, which
buffers each slice input pin that arrives under its minimum plus 2 ps
(``6_3_budget``, :doc:`flow_top`, budget ECO).

Two kinds of group stand. Four groups take their minimum from the slice's
side: the figure at which the routed slice pads none of their bits, with the
hold margin. Where the top delivers them earlier, the top pads them after its
fork, near the slice pins, which costs far less than eight slices padding
every bit. The other groups take the earliest arrival that flat timing found
at FF over the eight instances on the top of run ``top-12``, less 5 ps, or,
for ``cfg_*``, the figure at which the slice pads none of its bits.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Inputs
     - Minimum
     - Derived from
     - Notes
   * - ``req_*``
     - 17.2 ps
     - the slice
     - run ``slice-10``, run B: 30 − 18.7 + 5.9
   * - ``ret_data``
     - 30.8 ps
     - the slice
     - run ``slice-10``, run B: 45 − 20.1 + 5.9; each bit goes to a line
       register of both lines, clocked behind their gates
   * - ``ret_valid``, ``ret_entry``, ``ret_miss``
     - 10.1 ps
     - the slice
     - run ``slice-10``, run B: 25 − 20.8 + 5.9
   * - ``scan_en``, ``scan_in``
     - 29.4 ps
     - the slice
     - run ``slice-10``, run B: 45 − 21.5 + 5.9
   * - ``bq_ack*``
     - 16 ps
     - the top
     - 21.6 ps at ``u_slice_6/bq_ack_entry[0]`` on top-12, less 5 ps
   * - ``cfg_*``
     - −38.1 ps
     - the slice
     - 11 − 61.1 + 12 at the tree step of the 1.1 slice (below)
   * - ``rst_n``
     - 29 ps
     - the top
     - 34.0 ps at ``u_slice_0/rst_n`` on top-12, less 5 ps
   * - ``gat_ready``
     - 68 ps
     - the top
     - 73.4 ps at ``u_slice_2/gat_ready`` on top-12, less 5 ps

``make slice-input-hold`` reports each group's worst hold slack at FF on the
routed slice and the flow's extraction, in both modes, and the figure at
which the slice would pad none of its bits: the group's minimum, less its
worst slack, plus the hold margin. The four groups of the slice's side were
derived on a slice run whose minimums were high enough that it padded none
of them (run B of ``runs/slice-10-estimate.rst``). On the slice of main the
same command gives 14.7, 29.6, 9.8 and 27.0 ps for them, each under its
minimum, so the slice pads next to none of their bits (22 hold buffers on
all input paths).

Every ``cfg_*`` bit passes the aging compare of all 64 entries before it
reaches a register. At the tree step of the release 1.1 slice, with a
minimum of 11 ps, their worst hold slack at FF was +61.1 ps, so the slice
padded none of them down to 11 − 61.1 + 12 = −38.1 ps, the hold margin then
being 12 ps. The figure stays.

The hold margin is 5.9 ps: the difference measured between the flow's
extraction and sign-off's, 5.9 ps on top-12 (+5.1 against −0.83 ps at FF)
and 2.0 ps on the slice of ``slice-9`` (+12.1 against +10.1 ps). Release 1.1
closed the slice with 12 ps, which also stood in each minimum that the slice
derives.

Until run ``slice-10`` the slice's repairs padded the return data at every
minimum below 45 ps, although the routed slice needed about 25 ps. Two faults
of the flow caused it (``runs/slice-10-estimate.rst``). The layout tool's
estimates went by the platform's layer figures, since the flow never gave
them the extraction rules; after global routing they put the clock tree
16.8 ps later at FF than the extraction, and the line registers behind their
gates later still. And the slice's hold repair also padded ends that met the
margin narrowly: 31 failing ends took 393 buffers. Both are fixed. At
today's minimum of 6 ps the fixes alone would leave 1,215 buffers on input
paths, since the return data does need about 25 ps.

Placement
---------

Global placement is timing driven at a target density of 0.60. Port buffers
(``BUFx2``) then go on every port but the clock, ``scan_en`` gets its buffer by
hand because it is under case analysis, and the design is repaired for slew,
capacitance and fan-out. Detailed placement legalizes and mirrors cells.
There is no timing repair before the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Stage
     - Setup WNS
     - TNS
     - Hold WNS
     - Design area
   * - ``4_2_global``
     - +77.4 ps
     - 0
     - −6.1 ps
     - 5,368 µm²
   * - ``4_3_repair``
     - +55.6 ps
     - 0
     - +21.9 ps
     - 5,460 µm²
   * - ``4_4_placed``
     - +54.7 ps
     - 0
     - +22.1 ps
     - 5,460 µm²

These are at the slow corner with 5% OCV, the uncertainty, the scan flops and
the clock gates, with an ideal clock and the placement's wire estimate. The
worst path is ``gat_valid`` to its pin. The deepest logic follows: the match
search to the pending queue's ready flag (+81 ps), to the head register
(+95 ps) and to the SRAM address (+141 ps), and ``cfg_age_limit`` through the
aging compare of all 64 entries (+97 ps). Hold before the clock tree says
little.

.. figure:: figures/srf_slice_placed.png
   :width: 90%

   The placed slice of run ``slice-7`` (release 1.1) with its M6 straps,
   drawn by ``make slice-picture``. The
   macros are in the middle with the channel between them, and the pins run
   along the top edge.

Clock tree
----------

The tree is built at the slow corner from LVT buffers (``BUFx4``, ``BUFx8``
and ``BUFx12f``, with a ``BUFx12f`` at the root). Its wires are estimated on
M5, where the trunks are routed, at 19 Ω/µm rather than the platform's
51 Ω/µm. The tree builder takes a skew bound of 25 ps and aims at 60 ps of
slew at the clock pins, because sign-off allows 60 ps at the typical corner
and the slow corner is always the slower one. Those two options are the
router's own, so they live in ``tools/slice_layout.mk``.

Left alone, the tree builder gives the four macros and their clock gate
(``u_staging.u_macro_gate``) a tree of their own, and they would be clocked
well apart from the registers that feed and read them. We take the gate's
clock pin and the macros' clock pins off their nets before the tree is
built. Once it stands, the gate is placed between the macros' clock pins and
fed from a net above the nearest leaf buffer whose branch has no other clock
gate: of the nets from that buffer's input up to the clock port, the one that
brings the macros' clock pins nearest the registers' mean late arrival at SS
on the placement's estimate, here the root buffer's net. Until run
``slice-10`` the gate took a fixed three levels; once the estimates followed
the extraction rules, the tree had one level fewer there, three levels
reached the clock port, and the routed slice clocked its macros 44 ps before
the registers' mean at SS. Each column of macros gets
a ``BUFx12f`` beside its two clock pins, behind the gate. The gate and a
column buffer take about 130 ps at SS where a leaf buffer and its parent
take about 50, and feeding the gate from higher up makes up the difference.
With the gate fed from one level above the leaf, as the column buffers were
in release 1.0, the macros came 80 ps after the registers' mean. A larger
gate (``ICGx5``) driving the four pins itself reached 330 ps of slew. The
figures of the macro paths before and after are in
``runs/slice-7-macro-gate.rst``, and ``make slice-macro-paths`` prints them
for the routed slice.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Slow corner, placement estimate
   * - sinks
     - 6,022 scan flops and 80 clock gates, with the macros' gate and the
       4 macros on their own two buffers
   * - clock buffers
     - 468, 420 of them leaves
   * - macros' clock against the registers' mean arrival
     - 2 to 4 ps early at SS, 13 to 14 ps early at FF (routed, extracted)
   * - skew
     - 19 ps at sign-off (``slice-8``)
   * - largest slew at a register
     - 34 ps at sign-off (typical corner, ``slice-8``)

The clock gates are reached about 110 ps before the registers that they
clock, which is normal for a gate at the root of its branch. Their enables
then have that much less time, and the timer checks them as gating setup.

Timing repair after the tree
----------------------------

The repairs behind the tree run in a new session that reads the constraints
with the tree built, so every port budget counts from the registers' mean
clock arrival. The session times four scenes, the slow (SS) and fast (FF)
corners in the functional mode and in the shift mode. Shift-mode hold needs
the repair as much as functional hold, because every chain hop from a flop's
``QN`` to its neighbour's ``SI`` is short. The step repairs slew and load,
then setup with a margin of 10 ps, then hold with a margin of 5.9 ps, and
legalizes the placement. The hold repair pads only the ends that miss the
margin. The estimates of this step and of the global routes' step follow the
extraction rules. The figures below are those of release 1.0's slice.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Scene
     - Setup WNS before
     - Hold WNS before
     - Setup WNS after
     - Hold WNS after
   * - func, SS
     - −22.2 ps
     - −32.6 ps
     - +40.1 ps
     - +21.4 ps
   * - func, FF
     - +83.2 ps
     - −26.2 ps
     - +94.2 ps
     - +12.0 ps
   * - shift, SS
     - +3,659 ps
     - −32.6 ps
     - +3,654 ps
     - +21.4 ps
   * - shift, FF
     - +4,092 ps
     - −26.2 ps
     - +4,097 ps
     - +12.0 ps

Hold missed at 1,728 ends before the repair, and the repairs added 1,881 hold
buffers. The repair on the global routes added 508 more. The macros' view asks for
50 ps of hold on every input at every corner. Of the 2,389 hold buffers in the
routed slice, 838 end a chain at a scan input, 137 at a macro input and 228 at
a flop's data input, and the rest stand in front of other logic. The design
area rose from 5,569 to 5,724 µm² (55.8% of the core).

Routing
-------

Signals are routed on M2 to M6 and the clock on M4 to M6. Nothing is routed
above M6, where the top's straps run. Global routing keeps a quarter of each
layer's tracks in reserve, times the design on the global routes, repairs
setup and hold with the same margins as after the tree, legalizes and routes
the moved nets again. Between the setup and the hold repair it repairs slew
and load once more with 10% of each limit in hand, with the scan enable free
of its case analysis for that call, so that the scan enable's tree, which
the setup repair rebuffers and sign-off times, is repaired too. Detailed
routing follows on M2 to M6. Each step is a session of its own and writes a
database, a DEF and a netlist. The table gives release 1.0's figures.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Routed slice
   * - global route
     - 4 gcell edges over the reduced capacity by one track each, all with
       free tracks, at the seam between the west macros where their clock
       pins meet
   * - hold buffers on the global routes
     - 508
   * - setup WNS, SS, global routes
     - +2.1 ps before the repair, +39.1 ps after
   * - detailed route
     - 0 violations, 214,679 µm of wire and 276,398 vias
   * - antennas
     - none found (the kit's LEF states no antenna rules)

Finish and GDS
--------------

After routing, fillers of all three Vts close every gap in the rows, since a
gap takes the implant of the cells beside it (137,823 fillers). The final
DEF and netlist are copied to ``build/srf_slice/final/``.

``flow/srf_slice/gds.py`` streams the DEF to ``srf_slice.gds`` with KLayout,
through the platform's layer map, and fills every cell from the kit's GDS of
its Vt. The LEF's abstract shapes never reach the GDS. The kit ships no
layout for ``fakeram7_128x64``, so the macro stays an empty cell, which
sign-off treats as a black box with its LEF pins. The slice's own pins are on
datatype 251 and their labels on datatype 2, as the platform's map gives them.

.. figure:: figures/srf_slice_routed.png
   :width: 90%

   The signal and clock wires of the routed slice of run ``slice-10`` (commit
   05e8d38) on M2 to M6, drawn by ``make slice-picture`` without the supply nets. The dark rows across the
   die are the tracks of the M6 straps, and the pins run along the top edge.

Views
-----

The top reads an abstract (``srf_slice.lef``) and a timing model for each
corner (``srf_slice_SS.lib``, ``srf_slice_FF.lib``, ``srf_slice_TT.lib``) from
``build/srf_slice/views/``. They are written from the routed and filled slice,
with its tree and with wires extracted by the platform's rules, each corner in
a session of its own, so that the fast model gets the fast clock-to-output.
The constraints for them are the functional ones without the driving cells,
which would count the clock port's driver into every arc. The models carry the
slice's own clock insertion: at the slow corner the clock reaches the
registers 187 to 216 ps after the pin (the ``max_clock_tree_path`` of the
model), and at the fast corner 115 to 127 ps. The abstract blocks every layer
that the slice uses. The macros' timing rests on their typical view.

Sign-off
--------

``signoff/srf_slice.toml`` hands sign-off the synthesized netlist and the
final DEF and GDS, and times both modes at the slow, typical and fast
corners. The routed slice passes every layout, timing, DRC and LVS check,
with +67.7 ps of setup slack at the slow corner and +11.0 ps of hold at the
fast one. Run slice-4-routed in ``runs/`` has the figures and what stayed
open.

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``srf_slice-synth``
     - ``build/srf_slice/synth/srf_slice.v`` with its reports and the stages
       for the equivalence check
   * - ``slice-floorplan``
     - ``1_floorplan`` and ``2_pdn`` in ``build/srf_slice/RUN/``
   * - ``slice-global``
     - ``3_scan``, ``4_1_stitch`` with ``scan_report.txt``, and ``4_2_global``
   * - ``slice-place``
     - ``4_3_repair`` and ``4_4_placed``, with timing reports in ``reports/``
   * - ``slice-checks``
     - the constraint, macro and supply checks and the floorplan check on
       ``4_4_placed``
   * - ``slice-cts``
     - ``5_1_cts`` (the tree) and ``5_2_repair`` (timing repair behind it)
   * - ``slice-route``
     - ``6_1_groute``, ``6_2_route`` and ``6_3_finish`` (fillers)
   * - ``slice-gds``
     - ``build/srf_slice/final/`` with ``srf_slice.def``, ``srf_slice.v``
       and ``srf_slice.gds``
   * - ``slice-views``
     - the abstract and the three timing models, from the routed slice
   * - ``slice-final``
     - the final layout, the views and the routed picture
   * - ``slice-picture``
     - ``doc/figures/srf_slice_placed.png`` and ``srf_slice_routed.png``
   * - ``slice-equiv``
     - the equivalence proof of ``4_2_global`` against the RTL
   * - ``tests``
     - the two failure tests below
   * - ``ci-flow``
     - the slice through global placement in ``build/srf_slice/ci/``, its
       checks, the equivalence proof and the tests

``RUN`` names the run's folder (``base`` by default). Every stage depends on
the checksums of its inputs (its script, the shared scripts, the constraints,
the libraries, the make settings and the last stage's DEF; from the tree on
also the shift constraints and the fast libraries), so a stage runs
again only if one of them changed, and a stage that writes the same DEF again
starts nothing after it. ``THREADS`` sets the tools' threads (8).

Checks
------

``ci-flow`` stops on each of these:

- a constraint that matches nothing, or any other warning while the
  constraints are read, at every stage,
- an unconstrained endpoint, an unclocked register or a loop (``check_setup``),
- a macro outside the core, off the manufacturing grid, with a signal pin off
  its track, not fixed, overlapping another, or closer to one than both halos,
- a supply pin on no supply net, a stripe of a macro's supply pin that no via
  reaches, or a supply net that is not one connected grid,
- the floorplan check below,
- an equivalence check that does not end in "equivalent" within 15 minutes.

``scripts/check_floorplan.tcl`` holds a DEF and ``flow/srf_slice/settings.tcl``
to the specification's targets: utilization of 52% within −1 and +3 points,
each macro in one of the planned orientations with its pins on the channel,
halos inside the core with no row in them and a blockage over them (and no
cell in them once the placement is legal), every signal pin on the north edge
on M3 or M5 with each bus in bit order, nothing above M6, exactly 20 chains of
at most 400 flops from ``scan_in[c]`` to ``scan_out[c]`` that hold every flop,
and settings that agree with these targets.

Two tests show that the checks fail on bad input. ``test-withdrawn`` runs the
floorplan on ``tests/cases/withdrawn_macro.v``, which instantiates the
withdrawn ``fakeram7_64x256``. The setup reads the macro list from the kit's
``fakeram7_*.lef`` files with that shape removed, and stops on any netlist or
database that holds it. ``test-check-floorplan`` turns one macro of the
globally placed slice by 90 degrees (``tests/cases/rotate_macro.tcl``), and
the floorplan check must fail on it.

The CI flow takes about half a minute after synthesis, and the equivalence
proof about ten seconds.
