top-3-region-for-placement
==========================

The tag table's region now guides only global placement, and the paths from
``scan_en`` are left to the shift mode. Legalization moved no cell more than
44.5 µm. Timing repair started from -252 ps (``scan_out[147]``, a chain of
slice 7) and ended with no failing endpoint::

    0     | ... | -252.519 |  -4652.4 |  47 | scan_out[147]
    final | ... |   90.668 |      0.0 |   0 | u_tag_table.write_tag\[7\]$_DFF_P_/D

With the tag table at the east end (median x = 505 µm), global route overflow
fell from 523 to 148 tracks. The cut between columns 2 and 3 still counts
about 2,640 nets, most of them the gather outputs of slices 3 and 7 on their
way to the east gather stage, whose five-way merge is one AND-OR per bit in
the netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-1
     - top-3
   * - setup WNS, TNS
     - -33.2 ps, -273 ps
     - +91.2 ps, 0
   * - overflow
     - 523 tracks
     - 148 tracks
   * - worst cut
     - 2,681 nets
     - 2,745 nets

Not checked: hold with a clock tree, routing.
