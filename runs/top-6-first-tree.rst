top-6-first-tree
================

The first clock tree and global route of the top, from the placement of
top-5 with the slice's views from its placed layout. The slice's views were
rewritten from its routed layout while the global route ran, so that stage's
figures are mixed and serve only for the diagnosis below.

Clock tree
----------

The placed slice's view gives its ``clk`` pin 490 fF, every flop of the slice
seen through an ideal clock. With ``BUFx12`` as the largest cell, the tree
drove each slice pin with 582 to 592 ps of slew, against a pin limit of 320 ps.
With ``BUFx16f`` and ``BUFx24`` in the list and a ``BUFx24`` root, the latency
fell from 443 to 478 ps to 360 to 394 ps, and the slew at the slice pins to 377
to 390 ps. That remaining slew belongs to the placed view. The routed view gives the pin
9.6 fF. After repair the tree met setup with +41.6 ps and hold with +7.6 ps,
with 3,884 hold buffers.

Global route
------------

The first route overflowed the reserve by 255 tracks. Repair on the global
routes then found 28,859 nets into or over the slices that it took to need
sharper edges, added 32,662 buffers on 30,383 nets, and the incremental route
ended with 2,152 tracks of overflow on 2,122 gcell edges.

No limit failed before that repair: the buffers are the layout tool's cure
against crosstalk on nets into and over hardened blocks, which no limit of
this design asks for. The flow now turns that cure off at every stage
(``limits_only_repair`` in ``tools/top_layout.tcl``), and top-7 was run with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-6
     - top-7
   * - buffers added by repair_design at global route
     - 32,662
     - 53
   * - overflow after repair (tracks)
     - 2,152
     - 640
   * - setup WNS at global route, SS
     - +28.3 ps
     - +35.4 ps
   * - design area
     - 97,847 µm²
     - 94,262 µm²

Not run: detailed routing, which was left for a route without the crosstalk
buffers.
