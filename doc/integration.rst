Integration notes
=================

The expander carries two copies of ``srf_top``, one behind each x8 CXL port,
between that port's transaction layer and the shared backend. Each copy is a
hard block of 550.256 × 275.18 µm with its signal pins on the west, east and
south edges. These notes give what the chip needs to connect, clock, reset,
power and test it. The ports and registers are specified in
:doc:`interface`, and the plan behind them in :doc:`spec`.

Instantiation
-------------

The chip instantiates ``srf_top`` with no parameter override and places it
from its abstract (``srf_top.lef``) as a hard block. The block is designed
for orientation R0 (north up), with the transaction layer to the west and the
backend to the east, and its pins leave the edges in bit order. A second copy
for the other port can be mirrored about the y axis (MY) if the chip puts
that port's transaction layer to the east. The timing models then still
hold, since they carry no geometry, but the chip's own route to the mirrored
edges changes. The block uses M1 to M7 for signals and M7 to M9 for its
supply grid, and its abstract blocks every layer in use over the whole die,
so the chip routes around the block. The eight ``srf_slice`` partitions are inside the
block and need no action from the chip.

Clocks
------

The block takes one clock, ``clk``, at 800 MHz in functional mode. Its pin
is on M7 at the middle of the south edge, and the block's own tree runs from
there. The control clock (400 MHz) is made inside the block by a divider
that gates the core tree, and the block drives ``ctl_phase`` so that the
outside can find its edges.

Every port budget counts from the mean clock arrival at the block's
registers behind that port, and the block's timing views give those
arrivals. The chip's clocks for the transaction layer and the backend must
be balanced to the port registers on that basis. The AXI4-Lite master is a
special case. Its clock must be balanced to the block's control registers,
which sit behind the divider's gate, and it must align to ``ctl_phase``. It
changes its outputs only just after a ``clk`` edge at which it samples
``ctl_phase`` high, since those are the ``ctl_clk`` edges.

From release 1.1 the registers behind ``m2s_*`` and ``bret_*`` at the west
end, and the registers that they alone load, take their clock from an early
branch of the top's tree, about 50 to 57 ps ahead of the mean at SS and 26
to 39 ps at FF on the flow's timing. That keeps the inputs' hold without
buffers. The budgets still count from the mean arrival, and these registers
stay inside sign-off's bound of 62.5 ps from it, so nothing changes for the
chip. Inside each slice the four macros' clock pins sit behind one clock
gate that is open only in cycles with an SRAM access.

In shift mode ``clk`` carries the 100 MHz scan clock.

Resets
------

``core_rst_n`` and ``ctl_rst_n`` are active low and synchronous, the first to
``clk`` and the second to ``ctl_clk`` edges, found with ``ctl_phase`` as
above. The chip's reset controller must keep these rules:

* Power-up asserts both resets.
* ``ctl_rst_n`` never rises while ``core_rst_n`` is low.
* After a joint reset, ``ctl_rst_n`` rises at a ``ctl_clk`` edge at least 4
  control cycles after ``core_rst_n`` rises. While both resets are low the
  control registers are clocked at the core rate, and this rule keeps the
  release of the control reset on the divided clock that timing covers.
* The backend, or at least its state for this front end, is reset whenever
  ``core_rst_n`` is low. A backend ID in flight across a core reset could
  otherwise return to an entry that has been allocated again.

Either reset may be asserted alone, at any time. A core reset alone loses
the requests and lines in flight and keeps the registers, and a control
reset alone returns the registers to their defaults while traffic goes on.
The ports stay closed while the logic behind them is in reset, and the edges
at which they open again are in :ref:`resets`.

Backend credits
---------------

The backend request port has no ready. The block sends a request only with
a credit, and the backend returns one credit a cycle at most on
``breq_credit``. The block's credit counter is zero after a core reset, and
the block starts throttled. The backend must then grant all its request
buffers (at most 255) by pulses, starting no earlier than edge R+6 after
``core_rst_n`` is sampled high. Pulses before that edge are lost.

The throttle ends when the free credits reach ``CREDIT_RESUME`` (32 after a
control reset). A backend with fewer buffers than that must have
``CREDIT_RESUME`` and ``CREDIT_FLOOR`` lowered by software first, or the
block stays throttled and drops every hint.

Returns may arrive in any order. Each must carry the backend ID of its
request unchanged, and ``bret_miss`` may be high only on the return of a
DRAM-cache lookup.

Writes and invalidates
----------------------

The front end never sees the write channel. For every host write, through
either CXL port, the transaction layer must do the following in order:

#. have the backend order the write,
#. send a MemInv or MemInvNT for the line to both front ends of the
   expander,
#. complete the write to the host only after both front ends have accepted
   the invalidate on ``m2s_req``.

A lookup issued after the invalidate then reads the new line, and no staged
line outlives a write. Note that each host write takes one M2S request slot
in each front end.

Unread request fields
---------------------

SnpType, MetaField, MetaValue, LD-ID, TC and bit 79 of ``m2s_req`` are
unread and may be driven as the transaction layer has them. The block
assumes one logical device and one traffic class on its port, with metadata
kept by the backend (:doc:`interface`).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 42 10 36

   * - Edge
     - Interfaces
     - Pins
     - Placement
   * - west
     - M2S requests (82), backend returns (525)
     - 607
     - in the spine's band, in bit order, alternating M4 and M6
   * - east
     - backend requests (66), S2M DRS (530)
     - 596
     - in the spine's band, in bit order, alternating M4 and M6
   * - south
     - AXI4-Lite (106), ``clk``, resets and ``ctl_phase`` (4), scan (389)
     - 499
     - at the middle, alternating M5 and M7 at 0.192 µm, ``clk`` on M7 in
       the centre
   * - north
     - none
     - 0
     -

The spine's band is the middle 84 µm of the west and east edges.

Each port has a budget for the chip's side of the path, counted from the
mean clock arrival at the block's registers behind that port. An input
budget is the latest arrival after the launching edge that the block
accepts, and an output budget is the time the chip may take after the block
has driven the pin. Every minimum is 0, so the chip must not make an input
arrive before the mean clock arrival of the edge that launched it. The
driver is ``BUFx4_ASAP7_75t_R`` and the load 5 fF on every port.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Ports
     - Clock
     - Budget
     - Edge
   * - ``m2s_valid``, ``m2s_req``, ``m2s_ready``
     - ``core_clk``
     - 560 ps
     - west
   * - ``bret_valid``, ``bret_id``, ``bret_miss``, ``bret_data``,
       ``bret_ready``
     - ``core_clk``
     - 625 ps
     - west
   * - ``breq_valid``, ``breq_req``, ``breq_credit``
     - ``core_clk``
     - 560 ps
     - east
   * - ``drs_valid``, ``drs_tag``, ``drs_data``, ``drs_ready``
     - ``core_clk``
     - 500 ps
     - east
   * - ``core_rst_n``, ``ctl_phase``
     - ``core_clk``
     - 625 ps
     - south
   * - ``axil_*``, ``ctl_rst_n``
     - ``ctl_clk``
     - 1,000 ps
     - south
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``core_clk`` (``scan_clk`` in shift)
     - 625 ps (5 ns in shift)
     - south

Hand-off views
--------------

The chip places ``srf_top`` as a hard block from the views in
``build/handoff/srf_top/``. The same set for ``srf_slice``, in
``build/handoff/srf_slice/``, serves flat timing and debug. Both are built
from the routed levels and read back against them by::

   make handoff handoff-check

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the final layout. The top's GDS already holds the whole layout of
       every slice, because its stream takes the cell ``srf_slice`` from the
       slice's GDS, so it is copied unchanged.
   * - ``LEVEL.lef``
     - the abstract: outline, pins with their shapes, and every layer in use
       blocked over the die. The top's outline is 550.256 × 275.18 µm.
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing model of the functional mode at each corner
   * - ``LEVEL.v``
     - final netlist, fillers and taps included
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - extracted wires, written by the session that wrote the model of that
       corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as signed off, copied from
       ``constraints/``

Each model carries the kit's conditions of its corner.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Voltage
     - Temperature
   * - SS
     - 0.63 V
     - 100 °C
   * - TT
     - 0.70 V
     - 25 °C
   * - FF
     - 0.77 V
     - 0 °C

The hand-off takes the final GDS and netlists and the database of the top's
last stage (``6_3_budget.odb`` of the run ``TOP_RUN``), which holds the
budget ECO's buffer chains and the port buffer at ``bret_valid``, as they
stand. It never starts a layout run, so both levels must be routed and
streamed first. The slice's models and abstract come from its own rule
(``make slice-views``), and the top's from ``flow/srf_top/views.tcl``, in
one layout session for each corner.
Each session loads its corner alone, because with several corners loaded the
fast model takes the slow corner's clock-to-output and hides hold at the chip.
The models are written from the functional constraints without
``set_driving_cell``, which would add the clock port's driver to every arc.
Shift mode has no model. It is timed flat from both netlists and their SPEF
files with the shift SDC, as ``make flat-timing`` does. On four threads the
six sessions take 15 to 25 s each, and the whole hand-off about 2.5 minutes.

Some figures are estimates:

* ``fakeram7_128x64`` has only a typical timing view, which every corner
  reads. The memory's arcs in the SS and FF models of the slice, and so in
  those of the top, are typical figures.
* The memory's GDS is empty. It stays an empty cell in both GDS files, which
  sign-off takes as a black box, so every slice's layout lacks its four
  memories.
* The kit has one set of extraction rules, so the three SPEF files of a level
  are the same extraction (294.56 pF of wire at the top, at every corner), and
  no corner has RC of its own.
* The SPEF is the layout tool's extraction, on which the models were timed.
  The sign-off extracts again with settings of its own, and on the slice it
  reads 8% less wire capacitance (33.5 pF against 36.6 pF).

Both SDC files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which
counts the port budgets from the registers' mean clock arrival. A chip flow
needs that file or its own version of the procedure.

The slice's minimum input delays are a requirement on the top that drives it.
Counted from the mean clock arrival at the slice's registers, at every corner,
no input may arrive earlier than the following:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Inputs
     - Earliest arrival
   * - ``req_*``
     - 17.2 ps
   * - ``ret_valid``, ``ret_entry``, ``ret_miss``
     - 10.1 ps
   * - ``ret_data``
     - 30.8 ps
   * - ``cfg_*``
     - −38.1 ps
   * - ``scan_en``, ``scan_in``
     - 29.4 ps
   * - ``bq_ack*``
     - 16 ps
   * - ``rst_n``
     - 29 ps
   * - ``gat_ready``
     - 68 ps

The slice is closed against these figures, and its sign-off configuration
bars each group's minimum input delay at its figure. Its timing models carry
the hold requirement that remains behind each pin, so the top's own timing
and repair see it. Flat timing of both netlists, in both modes at SS and FF,
checks the block and writes the earliest arrival of each group at each
instance (``slice_inputs_by_instance.tsv``); ``make flat-timing`` then fails
where an instance's earliest arrival at a group is below its figure
(``scripts/check_budgets.py``). The derivation is in the slice's flow notes.

The configuration inputs pass the aging compare before they reach a
register, so their figure is the one at which the slice pads none of them,
−38.1 ps. It was 11 ps, which the top of ``top-13`` missed at slice 4
(−3.6 ps).

The requests, the return data, the return's control and scan take the
figure at which the routed slice pads none of their bits, with a margin of
5.9 ps (run ``slice-10``); until release 1.1 they were −15, 6, 5 and 12 ps,
and each slice padded its return data itself. A top that delivers them
earlier pads them on each instance's own branch near the slice pins, as the
top of this project does in its budget ECO: 224 buffers at 223 pins of
``u_slice_0``, ``u_slice_1``, ``u_slice_2`` and ``u_slice_4`` on run
``top-19`` and in release 1.2.

``make handoff-check`` runs ``scripts/check_views.py`` on both levels. It
prints one PASS or FAIL line a view and fails on any FAIL, a missing view or
section included. The references are the routed DEF and the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - View
     - Against
     - Checked
   * - GDS
     - DEF
     - one top cell with the die's outline, a layout for every cell but the
       memory, and each hardened block at its place
   * - LEF
     - DEF
     - outline, and the name, edges, layers, shapes and direction of every pin
   * - netlist
     - DEF
     - ports with their directions, and instances with their cells
   * - Liberty
     - netlist
     - one cell whose pins and directions are the ports, at the voltage and
       temperature of the kit's corner
   * - SPEF
     - netlist
     - design and ports, parasitics for every net with a driver and a load,
       and no instance or net that the netlist lacks
   * - SDC
     - ``constraints/``
     - the same text

It repeats none of the sign-off's checks (DRC, LVS, the macros' pin
agreement and the rest), which judge the layouts themselves. On the top it
takes about 70 s and 2.8 GB. ``make handoff-check-fault`` runs it on a copy
of the slice's hand-off whose abstract has pin ``bq_ack`` moved from the
north edge to the south (``tests/cases/handoff_pin_side.sed``) and which
lacks the typical SPEF. It passes only when the check fails on exactly those
two views::

   FAIL srf_slice.lef: pin bq_ack on the south edge, the DEF has it on the north edge
   FAIL srf_slice_TT.spef: missing
   VIEWS FAIL srf_slice: 2 of 11 views

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal. Its top
grid runs on M7, M8 and M9 over the whole die and is fed from a bump array
on M9: 16 columns by 8 rows at a pitch of 34 µm, 128 bumps in all, with
``VDD`` and ``VSS`` alternating along each row and the first at
(20.128, 18.59) µm from the block's lower left corner. The chip must place
its bumps on these points, and ``build/srf_top/RUN/bumps.csv`` lists every
one with its net. The slices take power through their M6 stripes from the
top's M7 straps.

The static IR-drop limit is 2.5% a rail, counted from the bumps, so the
package and the chip's supply above the bumps are outside it. It is shared
out between the levels, because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Level
     - Share
     - Drop allowed at 0.63 V (SS)
   * - ``srf_top``, bumps to the slices' M6 stripes
     - 1.5%
     - 9.45 mV
   * - ``srf_slice``, its stripes to the cells
     - 1.0%
     - 6.3 mV

The measured drops are in the README's table. M8 and M9 carry only power
over the block.

Scan
----

The block has full scan in 194 chains of at most 400 flops, on
``scan_in[193:0]`` and ``scan_out[193:0]`` with ``scan_en``, all on the south
edge. Chains 0 to 159 run through the slices, 20 a slice in slice order,
chains 160 to 191 through the top's core registers and chains 192 and 193
through its control registers, as given in :ref:`scan-chains`. The tester
holds ``scan_en`` high and clocks ``clk`` at 100 MHz to shift, with 5 ns
budgets on every port, and holds ``scan_en`` low in functional mode. The
chains invert where a scan flop's QN drives the next stage, and the length,
order and inversion of every chain are in the build's scan record
(``build/checks/scan/``), which ``make scan-check`` writes and then tests by
shifting through every chain of the final netlists.

Status
------

Release 1.0 (commit e768639) is signed off at both levels. The figures, the
views and the items that stay open at release are in :doc:`release`, and
the README carries the table of targets against results.
