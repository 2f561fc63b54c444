slice-3-match-guide
===================

In slice-2 with its first budgets, 75% of the match table's key registers lay
in the south half, the half away from the spine, and the rest beside the
macros. This run, on the same netlist and constraints, held all of them (2,816
flops and gates) to the south half with a region during both global
placements, and removed it before repair (``RUN=guide``).

All of the match table then lay in the south half, and placement timing
improved to +57.8 ps. But every other cell was pushed into the north half
around the macros and the wide data registers, and a trial global route like
that of slice-2 showed the cost::

    slice-2: 2 gcell edges exceed the adjusted capacity by 2 tracks
    guide:   1888 gcell edges exceed the adjusted capacity by 1940 tracks

Setup WNS on the global route estimate fell from +28.7 ps to -34.0 ps. The
region is not part of the flow. The match table stays where the placer puts
it, mostly in the south half (74% in the final slice-2).

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-2, first budgets
     - slice-3
   * - match table in the south half
     - 75%
     - 100%
   * - setup WNS, placement
     - +31.1 ps
     - +57.8 ps
   * - global route, edges over capacity
     - 2
     - 1,888
   * - setup WNS, global route
     - +28.7 ps
     - -34.0 ps

Not checked: detailed routing.
