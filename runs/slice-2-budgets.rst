slice-2-budgets
===============

The slice with the fixes of slice-1 and port budgets derived from the top's
pipeline (``make RUN=base slice-place``, the run from which the views and the
picture are made).

The first budgets gave the gather valid and ready 450 ps each, and placement
met with +31.1 ps. That figure was the aging path of slice-1 (``cfg_age_limit``
to an event register, +135.7 ps there), whose budget had not changed: each bit
of ``cfg_age_limit`` goes to the age comparators of all 64 entries, so the path
follows the placement's draw. It has gone to the RTL with the other deep paths.

The same run showed that those gather budgets did not add up. The top's merge
point grants by round robin over its column's valids, and the grant comes back
to the slice as ``gat_ready`` in the same cycle. The 450 ps on ``gat_ready``
assumed that the slice put ``gat_valid`` on its pin in about 70 ps, but the
output budget let the slice take 765 ps, and it took 398::

    u_staging.gat_valid$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)   136.5   fanout 3, 147 ps slew
    rebuffer1186/Y (INVx3_ASAP7_75t_R)                      217.6
    output3326/Y (BUFx2_ASAP7_75t_R)                        397.0
    gat_valid (out)                                         397.5

The valid now has to reach its pin within 150 ps (an output budget of
1,065 ps), and ``gat_ready`` arrives at 500 ps, which adds the round trip
through the grant to those 150 ps. Placement then put the valid on its pin in
95 ps. The worst path is that one, at +54.7 ps, and the deepest logic is the
match search to the pending queue's ready flag at +81.0 ps.

A trial global route of the placement (outside the flow, at a layer
adjustment of 0.25) left 9 gcell edges over capacity by 9 tracks, with setup
WNS +54.3 ps on the routing estimate. An early sign-off run on the placed DEF
passed lock, placement (taps), exceptions and constrained, and failed sdc only
because the slice's configuration has no ``[[timing.port]]`` entries for these
budgets yet. With the entries added, the same run passed sdc too (20 of 20
items), which is the best verdict that an early run gives.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-1
     - first budgets
     - slice-2
   * - setup WNS, TNS
     - +133.8 ps, 0
     - +31.1 ps, 0
     - +54.7 ps, 0
   * - ``gat_valid``, clock to pin
     - not looked at
     - 398 ps
     - 95 ps
   * - hold WNS (ideal clock)
     - +6.6 ps
     - +20.9 ps
     - +22.1 ps
   * - placed cells, utilization
     - 23,255, 54.28%
     - 23,222, 53.19%
     - 23,248, 53.25%
   * - SLVT share
     - 14.4%
     - 7.7%
     - 3.7%

Not checked: clock tree, routing, hold with a tree, IR drop.
