top-1-first-place
=================

The first placement of the top on its synthesized netlist (31,156 cells of its
own, of which 12,400 flops), in the first outline of 546.08 × 272.48 µm, with
the slices as estimated views. Placement had global placement, stitching, port
buffers and design repair, with no timing repair.

Every failing path was a slice's chain output to its port at the south middle,
for example ``u_slice_3/scan_out[9]`` to ``scan_out[69]``, -33.2 ps, through
seven buffers and inverters. These outputs have the functional budget of 625
ps, and the chains of the far slices came out on the wrong side of ``clk``.
The internal paths met by 80 ps (the arbiter's grant to
``u_arbiter.request``).

Global route overflowed by 523 tracks on 522 edges, against the router's
capacity less its 25% reserve, at columns 2 and 3 in the north half of the
spine::

    M4   1711827   709885   41.47%   2 / 0 / 326
    M6   1055874   449940   42.61%   1 / 0 / 75
    Tightest area (391.0, 159.6) (393.3, 161.9) um: 102% of what detailed routing can fill

Up to 2,681 nets crossed the spine at x = 409.6 µm, of which 1,029 were the
gather outputs of slices 3 and 7, because the east gather stage was placed at
column 2. The demand tag table sat at the centre of the spine (median
x = 262 µm).

The fixes for top-2: the south pins grouped so that each slice's chains lie on
the side of its column, timing repair at placement, and a region that holds
the tag table to the east end.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-1
   * - setup WNS, TNS
     - -33.2 ps, -273 ps
   * - overflow
     - 523 tracks
   * - worst cut
     - 2,681 nets

Not checked: hold with a clock tree, routing.
