Integration notes
=================

The expander carries two copies of ``srf_top``, one behind each x8 CXL port,
between that port's transaction layer and the shared backend. Each copy is a
hard block of about 545 × 272 µm with its signal pins on the west, east and
south edges. These notes give what the chip needs to connect, clock, reset,
power and test it. The ports and registers are specified in
:doc:`interface`, and the plan behind them in :doc:`spec`.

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

Hand-off views
--------------

The Makefile builds the following views for ``srf_top``, and the same set
for ``srf_slice`` for hierarchical timing and debug:

* GDS of the layout, with the slices merged in for the top,
* LEF abstract,
* Liberty timing model for each corner (SS at 0.63 V and 100 °C, FF),
* Verilog netlist,
* SPEF,
* SDC for each mode (``func`` and ``shift``).

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its top grid runs on M7, M8
and M9 over the whole die and is fed from a bump array on M9, which the chip
must supply to the bump plan in the top's power-grid script
(:doc:`flow_top`). The slices take power through their M6 stripes from the
top's M7 straps. The static IR-drop limit of 2.5% a rail is counted from the
bumps, so the package and the chip's supply above the bumps are outside it.
M8 and M9 carry only power over the block.

Scan
----

The block has full scan in 194 chains of at most 400 flops, on
``scan_in[193:0]`` and ``scan_out[193:0]`` with ``scan_en``, all on the south
edge, in the order given in :ref:`scan-chains`. The tester holds
``scan_en`` high and clocks ``clk`` at 100 MHz to shift, with 5 ns budgets on
every port, and holds ``scan_en`` low in functional mode. The chain order and
inversion are listed in the build's scan report.

Status
------

At this point the design has not passed sign-off. The README carries the
current status, and the figures in :doc:`spec` are the plan's first
estimates until the run records replace them.
