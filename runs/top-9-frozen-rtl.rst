top-9-frozen-rtl
================

The top rebuilt from synthesis on the frozen RTL (one merge point for each
gather column), with the routed slice's views and GDS, through the repair
round (``make TOP_RUN=top-9 top-final``). Run top-8 had been synthesized
from an earlier state of the gather change, so its layout no longer matched
the RTL.

After fill, hold at FF missed by 2.06 ps (TNS -8.47 ps) on scan hops inside
the top. The repair round on the routed database, which is now the flow's
last stage by default, mended them with setup unchanged. Global routing left
475 gcell edges over the router's adjusted capacity, every one with free
tracks, and detailed routing ended with no markers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (FF)
   * - placed, ideal clocks
     - +72.3 ps
     - +17.9 ps
   * - clock tree, repaired
     - +29.3 ps
     - +2.4 ps
   * - global route, repaired
     - +58.8 ps
     - +2.5 ps
   * - detailed route
     - +46.7 ps
     - +2.4 ps
   * - filled
     - +75.6 ps
     - -2.06 ps
   * - repair round
     - +75.6 ps
     - +2.49 ps

These are the flow's own figures on its own extraction. The sign-off timing
checks and the whole sign-off run were not run on top-9.
