slice-1-first-place
===================

The first run of the slice flow on the full RTL, through detailed placement
(``make RUN=base slice-place``). Synthesis gave 20,454 cells, 6,022 of them
flops, and 3,310 µm² of cells besides the macros. The core was sized for 52%
from that area, the scan swap and the taps: 122.094 × 82.620 µm.

Timing met with room. The worst setup path at the slow corner, with an ideal
clock, went from ``cfg_age_limit`` through the aging compare to an event
register (+133.8 ps). Three faults came out of this run.

The placed utilization was 54.28%, 2.3 points over the target. The repair
step puts a buffer on every port but the clock, 1,256 ``BUFx2`` of 92 µm²,
and the sizing had left them out. The core is now sized with them, which gives
122.904 × 83.430 µm.

The power grid left one VDD and one VSS stripe of each macro without a via,
all at the seam between the stacked pairs::

    supplies: u_staging.bank\[0\].u_sram.u_macro/VSS has a stripe at y 47.688 that no via of the grid reaches
    supplies: u_staging.bank\[1\].u_sram.u_macro/VDD has a stripe at y 45.360 that no via of the grid reaches

The two macro grids had 2 µm halos across a 1.08 µm seam, and where instance
grids overlap the grid generator gives up their straps. The macro grid's halo
is now 0.5 µm, and the power-grid stage fails if any stripe has no via.

Global placement left 237 cells inside the macros' halos, which the legal
placement then cleared. The rows were cut there but nothing else kept the
placer out, so placement blockages now cover the halos, and the floorplan
check counts cells in a halo only in a legal placement (181 cells in the
halos remain at global placement, inside the blockages).

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-1
     - after the fixes (slice-2)
   * - core
     - 122.094 × 82.620 µm
     - 122.904 × 83.430 µm
   * - placed utilization
     - 54.28%
     - 53.19%
   * - macro stripes without a via
     - 8
     - 0
   * - setup WNS, TNS
     - +133.8 ps, 0
     - +31.1 ps, 0

Not checked: clock tree, routing, hold with a tree, IR drop.
