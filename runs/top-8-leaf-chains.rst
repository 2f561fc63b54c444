top-8-leaf-chains
=================

The top from synthesis to GDS on the RTL with the gather merge at column 2
(31,982 cells, 12,593 of them registers), with the scan chains ordered again
by clock leaf once the tree is built (``flow/srf_top/scan_reorder.tcl``).

Scan chains by leaf
-------------------

In top-7 most hold buffers of the east half sat on scan hops, where two
neighbouring flops hang on different leaves of the tree and the clock path
they share ends high up. The reorder keeps each chain's flops and ports and
puts the flops of one leaf next to each other. All 34 chains were traced
afterwards from ``scan_in`` to ``scan_out``: 12,593 flops, each in exactly one
chain, none ending on a synchronizer's first stage. Two lines of the stage's
own report::

    scan chain 177: 376 flops, 319 leaf changes before and 66 after
    scan chain 192: 284 flops, 22 leaf changes before and 9 after

Over all chains the hops between two leaves fell from 7,639 to 1,564. The
first trace broke on three chains, whose hops ran through ``CKINVDCx20``
cells that the repairs had used as data inverters. The reorder counts them as
repeaters now.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-7
     - top-8
   * - hold buffers added at the tree, at global route
     - 4,684, 883
     - 2,759, 52
   * - hold buffers in the final layout
     - 5,628
     - 2,832
   * - of them on the inputs ``bret_data`` and ``m2s_req``
     - 2,745
     - 2,585
   * - overflow after global route and repair (tracks)
     - 640
     - 216
   * - nets across x = 412.7 µm, x = 481.5 µm
     - 2,792, 2,715
     - 2,784, 2,828
   * - cells, taps apart, final
     - 54,417
     - 51,675
   * - setup WNS (SS), hold WNS (FF), extracted, final
     - +61.1 ps, +2.1 ps
     - +73.8 ps, +2.7 ps

The RTL's merge point at column 2 left the nets across the channel between
columns 2 and 3 as they were, so the fall in overflow comes from the hold
buffers that the reorder saved. The overflow that remains, 216 tracks on 216
gcell edges with free tracks left, lies at that channel and at the east end,
and the router rated its tightest place, at (468.5, 128.8) µm, at 100% of what
detailed routing can fill.

Detailed routing ended with no marker after five passes. The filled top
missed hold at FF by 0.9 ps on the flow's extraction, and the repair round
added 5 hold buffers and routed them clean. The GDS holds every cell's layout
and the slice's, with ``fakeram7_128x64`` empty, as the kit ships none.

Sign-off timing
---------------

``signoff run signoff/srf_top.toml --only slack,electrical,clocks`` on the
final DEF, with the slice's routed views::

    PASS  electrical   13 of 13 items passed, 2152 s
    PASS  slack        36 of 36 items passed, 2153 s
    PASS  clocks       13 of 13 items passed, 4916 s
    figures: period_ns=1.25 setup_slack_ns=0.076606 hold_slack_ns=0.000514

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's extraction
     - Sign-off
   * - setup WNS, func SS
     - +73.8 ps
     - +76.6 ps
   * - hold WNS, func SS
     - +15.8 ps
     - +16.3 ps
   * - hold WNS, FF (both modes)
     - +2.7 ps
     - +0.5 ps
   * - mean clock arrival, core_clk SS
     - 389.6 ps
     - 393.7 ps

Sign-off gives a clock skew of 25.2 ps, a port skew of 13.3 ps and a clock
slew of 34.3 ps at the registers. The worst setup path runs from
``g_port[6].u_port.cfg_age_limit[1]`` into ``u_slice_6``, whose view asks
791 ps of setup at that pin. The worst hold at FF is a scan hop from
``u_egress.g_entry[2].entry[160]`` to ``u_gather_column3.skid_payload[209]``,
whose flops hang behind two different clock gates, so the reorder cannot
put them on one leaf. It passes by 0.5 ps. A repair round on sign-off's own
SPEF (``make TOP_RUN=top-8 TOP_ECO_SPEF=OUT/parasitics top-eco``) with its
hold margin of 2 ps would widen that, and has not been run.

Not run: the whole sign-off, KLayout's DRC and LVS of the merged GDS, and
the drop analysis on the routed grid.
