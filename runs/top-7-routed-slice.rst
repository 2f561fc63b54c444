top-7-routed-slice
==================

The first run of the top through detailed routing and GDS, with the slice's
views written from its routed layout and the repairs held to the limits
(``runs/top-6-first-tree.rst``). It went from synthesis to GDS again with the
new views.

Placement
---------

With the layout tool's crosstalk cure turned off, placement added about
10,000 fewer cells for the same slack. Both placements below use the same
netlist and views:

.. list-table::
   :header-rows: 1

   * - Figure
     - cure on
     - cure off (top-7)
   * - timing-driven growth of cell area
     - +40.7%
     - +16.8%
   * - placed cells, taps apart
     - 58,863
     - 48,737
   * - setup WNS, hold WNS (ideal clocks)
     - +66.6 ps, +20.3 ps
     - +66.8 ps, +18.3 ps
   * - design area
     - 94,896 µm²
     - 93,671 µm²

Clock tree
----------

The routed view gives the slice's ``clk`` pin 9.6 fF and an insertion delay of
187 to 234 ps at SS. The tree builder clocked the slices' pins at 207 to
238 ps and the top's registers at 354 to 443 ps, and reported a skew of 199 ps
over all sinks, which is the slices' early branch that their insertion delay
makes up for. By the timer, with the derates, the top's registers lie 88.8 ps
apart.

Hold repair first used a margin of 5 ps with the layout tool's default
padding of ends that meet narrowly. That took 6,442 hold buffers at the tree
and 4,770 at global route, though only 4 ends failed hold before the second
repair. Of the first 11,234, 5,900 lay between x = 350 and 450 µm, most of them
on scan hops between two leaves of the tree. One such hop, at FF::

    233.0   clock network delay, launch      u_egress.g_entry[2].entry[200]/CLK
    273.5   clock network delay, capture     u_egress.g_entry[1].entry[200]/CLK
    -21.9   clock reconvergence pessimism
     +4.7   slack without the buffer, below the margin of 5 ps

The margin is now 2 ps and only the ends that miss it are mended
(``repair_missed_hold``). The hold buffers fell to 4,684 at the tree and 883 at
global route. The overflow after repair did not fall with them (487 tracks
with the first setting, 640 with the last), so these buffers were not its
cause.

Routing
-------

Global route ended 640 tracks over the adjusted capacity on 640 gcell edges,
each with free tracks left, and rated its tightest place, at (388.7, 179.0) µm,
at 101% of what detailed routing can fill. The overflow lies between x = 375
and 500 µm, 2,792 nets cross x = 412.7 µm and
2,715 cross x = 481.5 µm. Detailed routing ended with no marker after five
passes (5,046 after the first), in 29 s. On the flow's extraction the filled
top met setup by +61.1 ps and missed hold at FF by 0.5 ps on one scan hop
(``u_return.centre_data[66]`` to ``g_port[0].u_port.queue_key[31]``). The
repair round added 14 hold buffers and routed them clean.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS
     - Cells, taps apart
   * - clock tree, repaired
     - +40.9 ps
     - +2.3 ps
     - 53,403
   * - global route, repaired
     - +35.4 ps
     - +2.3 ps
     - 54,403
   * - detailed route
     - +33.7 ps
     - +2.3 ps
     - 54,403
   * - filled, extracted
     - +61.1 ps
     - -0.5 ps
     - 54,403
   * - repair round, extracted
     - +61.1 ps
     - +2.1 ps
     - 54,417

The merged GDS held every cell's layout but that of ``fakeram7_128x64``, which
the kit does not ship. A first merge named the slice's GDS by a relative path,
which the reader took from the DEF's folder, and left ``srf_slice`` empty with
no more than a line in the log. ``gds.py`` now names every file in full.

Not checked: sign-off timing (the RTL changed before it ran, and top-8 took
its place), KLayout's DRC and LVS, the drop analysis on the routed grid.
