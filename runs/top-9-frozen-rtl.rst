top-9-frozen-rtl
================

The top rebuilt from synthesis on the frozen RTL (one merge point for each
gather column), with the routed slice's views and GDS, through the repair
round (``make TOP_RUN=top-9 top-final``). Run top-8 had been synthesized
from an earlier state of the gather change, so its layout no longer matched
the RTL.

The first pass of top-9 failed the sign-off command's equivalence check of
the final netlist against the synthesized one::

    FAIL  equiv
            fail registers: 78 of 12593 registers' next states differ from the synthesised netlist
            fail macros: 15 of 5000 macro inputs differ from the synthesised netlist: ...
            u_slice_6/cfg_throttle, u_slice_6/rst_n, ...

Reading each stage's DEF showed the fault entering at the clock-tree stage.
The inverter that drives ``u_slice_6/rst_n`` took the output of
``u_slice_6``'s reset register at placement and the output of a gather
payload register after the tree. The scan reorder that follows the tree
finds a chain's tail by walking back from its ``scan_out`` port through
buffers and inverters, and it had walked through that inverter, which the
chain shares with the reset logic, then moved the inverter's input to the
new last flop. The walk now stops at a net with other loads, so a chain
whose tail passes shared logic is left as stitched (21 of the 34 chains).
Synthesis and placement were kept, and the run was redone from the tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - first pass, setup / hold
     - after the fix, setup / hold
   * - clock tree, repaired
     - +29.3 / +2.4 ps
     - +32.7 / +2.3 ps
   * - detailed route
     - +46.7 / +2.4 ps
     - +36.8 / +1.4 ps
   * - filled
     - +75.6 / -2.06 ps
     - +77.9 / -4.17 ps
   * - repair round
     - +75.6 / +2.49 ps
     - +77.9 / +2.21 ps
   * - global-route overflow
     - 475 edges
     - 462 edges, all with free tracks
   * - router markers
     - 0
     - 0

Setup is at SS and hold at FF, on the flow's own extraction. Run top-8 was
built with the same reorder and is affected the same way, so its sign-off
timing figures describe a netlist that was not equal to its RTL.
