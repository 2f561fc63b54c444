top-11: an early clock branch for the west port registers
==========================================================

Release 1.0 carried 3,583 hold buffers in the routed top, and 2,746 of them
sat on the nets from ``bret_*`` and ``m2s_*`` to their first registers
(R3-2 in :doc:`../doc/design_review`). The port budgets have a minimum of
0 ps against the mean clock arrival, and with the derates of 5% each way on
the whole tree an input with only its port buffer misses hold at such a
register by about 40 ps. Runs ``early-1`` and ``early-2`` start from the
placement of run ``base`` and clock these registers ahead of the mean from a
branch of their own (``flow/srf_top/early_clock.tcl``, and
:doc:`../doc/flow_top`, Early branch). Both are in ``build/srf_top``.

Cause
-----

A port register needs its clock well ahead of the mean at FF, where hold is
judged, and at most 62.5 ps ahead of it at SS, TT and FF, where sign-off
bounds the port registers' offset. The trunk that reaches the west end from
the root buffer comes out 64 to 88 ps ahead at SS but only 30 to 46 ps at FF,
because the cells that it leaves out scale with the corner and its long wires
do not. With the derates, a bret_data bit needs about 31 to 33 ps at FF for
5 ps of hold, so the branch has to hold its SS offset just under the bound
and its FF offset as high as the Vt of its cells allows.

Fix
---

The group is found from the ports: the 592 registers that the inputs reach
first, and the 583 of the same unit that these alone load (the parking and
steering registers). The four clock gates of the group get trees of their
own with a bound of 5 ps, a trunk runs to them from the root buffer's
output, and the branch is then trimmed by Vt and buffer size, one cell at a
time and nearest the register first, into a band of 52 to 55 ps ahead of the
mean at SS. RVT slows a cell about twice as much at SS as at FF, so the trim
keeps most of the advance at FF.

The trim at the tree used the placement's estimate, and the global routes
and the extraction moved the branch 6 to 20 ps further ahead at SS
(``early-1``: 56.8 to 65.0 ps after the repair round, over the bound). Run
``early-2`` trims again on the global routes, and by Vt alone on the
extracted wires of the repair round, where no cell may change its size.

Scan chains now end on the early group, so that a chain leaves it only at
its scan output. The reorder after the tree also takes the 20 chains whose
scan output hangs behind repeaters that logic shares: such a chain keeps its
last flop and the flops before it are ordered again. Release 1.0 left them as
stitched, and most of its 713 scan hold buffers sat on them.

Results
-------

Figures are from the flow's own extraction (``TOP_ECO_SPEF=``), setup at SS
and hold at FF from the last stage report of each run, offsets from
``scripts/port_offsets.tcl``, hold buffers from ``make hold-check``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``base`` (release 1.0)
     - ``early-1``
     - ``early-2``
   * - hold buffers at the west ports
     - 2,746
     - 624
     - 662
   * - hold buffers at the early group's edge
     - 0
     - 6
     - 5
   * - hold buffers on scan hops
     - 713
     - 225
     - 226
   * - hold buffers elsewhere
     - 124
     - 158
     - 158
   * - hold buffers in all, and their area
     - 3,583, 275.3 µm²
     - 1,013, 89.6 µm²
     - 1,051, 92.6 µm²
   * - setup WNS at SS, functional mode
     - +77.9 ps
     - +76.5 ps
     - +65.7 ps
   * - hold WNS at FF, functional and shift mode
     - +4.1, +4.3 ps
     - +5.2, +5.2 ps
     - +5.1, +5.1 ps
   * - west port registers ahead of the mean, SS
     - up to 17.0 ps
     - 56.8 to 65.0 ps
     - 50.0 to 57.2 ps
   * - west port registers ahead of the mean, TT
     - up to 14.7 ps
     - 40.0 to 49.3 ps
     - 35.5 to 46.1 ps
   * - west port registers ahead of the mean, FF
     - up to 12.8 ps
     - 29.4 to 40.4 ps
     - 26.0 to 39.5 ps
   * - other port registers from the mean, worst corner
     - 17.0 ps (SS)
     - 61.1 ps (SS), a parking flop at a scan output
     - 54.4 ps (SS), a parking flop at a scan output
   * - hold at FF, first hop out of the group (``u_ingress.req_valid[0]``)
     -
     - +22.0 ps
     - +21.4 ps
   * - shift hold at FF out of the group (``bret_ready``)
     -
     - +42.2 ps
     - +31.9 ps
   * - setup at SS into the group (from ``u_return.fill_credit``)
     -
     - +518.0 ps
     - +508.3 ps
   * - global-route overflow, router markers
     - 348 tracks, 0
     - not read, 0
     - 516 tracks, 0
   * - cells, taps and fill aside
     - 52,511
     - 49,889
     - 49,953
   * - design area
     - 94,106 µm²
     - 93,924 µm²
     - 93,953 µm²

The hold buffers at ``base`` are counted in its database (3,583). The 3,623
of the release notes add up the buffers that each round inserted, some of
which later repairs removed. The first hop out of the group at the tree
stage was ``u_return.centre_miss`` (+7.7 ps at FF, on the placement's
estimate); after routing it is the slices' request valid at +21.4 ps. The
flops of the group come last in every chain that holds them, and no scan hop
leaves the group: the worst shift hold out of it is at the port
``bret_ready``.

Lines from the reports of ``early-2``::

   early group: 592 port registers, 583 one stage on
   early branch before trim: 64.3 to 88.1 ps ahead of the mean at SS          (tree)
   early branch after 196 changes: 49.7 to 57.6 ps ahead of the mean at SS    (global route)
   early branch before trim: 39.1 to 57.5 ps ahead of the mean at SS          (repair round)
   early branch after 94 changes: 50.0 to 57.2 ps ahead of the mean at SS
   6_1_eco func_SS  setup     65.7  hold     22.4
   6_1_eco func_FF  setup    297.2  hold      5.1
   early branch func_SS: 1175 registers, 49.6 to 57.5 ps ahead of the mean (369.0 ps)
   early branch func_FF: 1175 registers, 26.0 to 39.4 ps ahead of the mean (235.2 ps)
   early branch out of the group, hold at func_FF: 21.4 ps to u_ingress.req_valid[0]$_DFF_P_/D
   early branch out of the group, shift hold at shift_FF: 31.9 ps to bret_ready
   early branch into the group, setup at func_SS: 508.3 ps from u_return.fill_credit[1]$_DFF_P_/QN
   west ports      662 buffers     60.68 um2
     west ports:   583  bret_data -> u_return/D
     west ports:    70  m2s_req -> u_ingress/D
   HOLD FAIL west ports and early edge: 667 buffers, at most 300

What failed or went unchecked
-----------------------------

The check of the west ports and the early edge fails against the target of
300: 667 buffers at the west ports and the early
edge together. The branch cannot come further ahead at FF without passing
the bound at SS. At FF it lies 26 to 39 ps ahead, and most ``bret_data``
bits need 31 to 33 ps for 5 ps of hold, so ``bret_data`` took 583 buffers,
about one a bit, where release 1.0 had 2,479. The rest
of the target needs a branch whose cells scale more with the corner, or a
smaller spread at FF than the 13 ps that the trim at SS leaves.

The other 389 hold buffers are, by class:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Class
     - Buffers
     - Cause, and what was done
   * - scan hops between two leaves of the tree (arbiter, egress, gather stages, return)
     - 226
     - Chains are ordered by leaf, and a hop between two leaves shares only part of its clock path.
       Release 1.0 had 713, because 20 chains were left as stitched; the reorder now takes them.
   * - AXI4-Lite inputs into ``u_regs`` (``axil_awaddr``, ``axil_wdata`` and their valids)
     - 139
     - The same cause as at the west ports, on ``ctl_clk``: a minimum input delay of 0 from the mean
       arrival. Left as they are: an early branch of the control clock is not cheap.
   * - ``u_arbiter`` into ``g_port[]``
     - 10
     - Register to register, on neighbouring leaves; left.
   * - resets into ``u_reset`` (``ctl_rst_n``, ``core_rst_n``)
     - 9
     - Port budgets of 0 into the synchronizers' first stages; left.
   * - early edge (``u_ingress``, ``u_return``)
     - 5
     - Hops between the group and registers of the same unit on the tree; left.


Sign-off was not run on either run, so its extraction, its timing of the
six scenes and its ``clocks`` check have not seen the early branch. The
offsets above are the flow's own at SS, TT and FF, and sign-off's extraction
has read about 2 to 3 ps worse on hold than the flow's. The repair round ran
on the flow's extraction, not on sign-off's. Flat timing, the scan shift
simulation, the equivalence check and the hand-off views were not run on
these layouts. ``early-2`` kept the tree stage of ``early-1``, made by the same
procedure before it moved into ``early_trim.tcl``.
