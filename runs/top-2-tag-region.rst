top-2-tag-region
================

The RTL had grown to 32,235 cells of the top's own (12,579 flops). The tag
table had a region at the east end through the whole placement, and timing
repair ran after design repair.

Timing repair ended at +97.8 ps, but legalization then moved cells by up to
470 µm::

    max displacement          470.1 u

The slack after placement was -2,990 ps, on ``scan_en`` into the shift enables,
through a chain of INVx5 buffers with 480 ps slews. Repair buffers join no
group, and the legalizer pushed those that repair had put inside the region
out of it, far from their loads. The same run also showed that with the shift
enable free in the flow, its paths from a port with the functional budget of
625 ps drew setup repair to a tree that only the shift mode uses.

The fixes for top-3: the region only guides global placement and is removed
before repair, and the flow passes the paths from ``scan_en`` by (they are
timed in the shift mode).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-1
     - top-2
   * - setup WNS
     - -33.2 ps
     - -2,990 ps
   * - legalization, largest move
     - 39.9 µm
     - 470.1 µm

Not checked: global route.
