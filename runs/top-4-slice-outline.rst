top-4-slice-outline
===================

The netlist has 31,992 cells of the top's own (12,579 flops). The slice flow
sized the slice at 125.064 × 85.59 µm, so the top's outline
became 550.256 × 275.18 µm (2.0:1), with the same margins, channels and spine.
The estimated slice abstract took the slice floorplan's pin order, which puts
the gather outputs and the backend requests toward each slice's east end.

Setup repair started from -172 ps (``scan_out[158]``, a chain of slice 7) and
ended at +87.5 ps with no failing endpoint. The worst internal path is the
arbiter's grant, from ``u_arbiter.g_queue[1].u_queue.head_valid`` to
``u_arbiter.request[52]``, 20 cells and 1,087 ps. Global route::

    M4   1723845   729713   42.33%   2 / 0 / 59
    M6   1062869   451586   42.49%   1 / 0 / 2
    Total                            4 / 0 / 79
    78 gcell edges exceed the adjusted capacity by 79 tracks; all have free tracks.

The worst cuts are at x = 412.7 µm (2,686 nets, 1,054 of them the gather
outputs of slices 3 and 7) and x = 481.5 µm (2,697, with the tag table's local
nets). An early sign-off run on the placed DEF passed lock, placement (taps),
constrained and exceptions. Its sdc check failed only on the derates of the
slices, which have one estimated view for every corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-3
     - top-4
   * - outline
     - 546.08 × 272.48 µm
     - 550.256 × 275.18 µm
   * - setup WNS, TNS
     - +91.2 ps, 0
     - +87.5 ps, 0
   * - hold WNS (ideal clocks)
     - +16.9 ps
     - +15.5 ps
   * - overflow
     - 148 tracks
     - 79 tracks

A trial clock tree on this placement (outside the flow, which has no clock
stage yet) sized the divider's clock gate up to ``ICGx6p67DC``, and the
constraints no longer found it by its first cell name. They now find it by kind
(``ICG*``) under ``u_clock``. The trial also showed the slices' ``clk`` pins
clocked 263 ps before the top's registers, and ``ctl_clk`` taking 343 to 389 ps
of source latency from the core tree, as intended.

Not checked: the slice's own views (not built yet), hold with a clock tree,
routing, the sign-off drop analysis.
