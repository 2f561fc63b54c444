top-12: the top of release 1.1 on the gated slice
=================================================

Run ``base`` of the head of main builds the top on the views of the 1.1
slice (``runs/slice-7-macro-gate.rst``) with the early branch of the west
port registers (``runs/top-11-early-clock.rst``), from synthesis to the
repair round. The repair round ran on the flow's own extraction
(``TOP_ECO_SPEF=``), because sign-off's extraction of the filled top takes
half an hour that this run did not have. It took 46 minutes on a machine
shared with a DRC run of the top and the slice's sign-off, much of it in the
trims of the early branch.

The slice's new views give its ``clk`` pin a latency 6 ps longer at SS
(199.3 against 193.1 ps), and the top's tree allows for it. On these views
the branch comes out 50.5 to 56.7 ps ahead of the mean at SS but only 22.8
to 37.2 ps at FF, about 3 ps less at FF than on release 1.0's views, and
``bret_data`` takes about two hold buffers a bit where ``early-2`` took one.

Results
-------

Figures from the flow's last report on its own extraction, the hold
buffers from ``make hold-check``, and flat timing from ``make flat-timing``
(the 1.1 slice's final netlist and its sign-off SPEF under all eight
instances).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - release 1.0
     - ``early-2`` (1.0 slice views)
     - top-12 (1.1 slice views)
   * - setup WNS at SS, func
     - +77.9 ps
     - +65.7 ps
     - +84.1 ps
   * - hold WNS at FF, func and shift
     - +4.1, +4.3 ps
     - +5.1, +5.1 ps
     - +5.1, +5.1 ps
   * - west port registers ahead of the mean, SS
     - up to 17.0 ps
     - 50.0 to 57.2 ps
     - 50.5 to 56.7 ps
   * - the same, FF
     - up to 12.8 ps
     - 26.0 to 39.5 ps
     - 22.8 to 37.2 ps
   * - first hop out of the group, hold at FF
     -
     - +21.4 ps
     - +18.9 ps (``u_ingress.req_valid[0]``)
   * - hold buffers: west ports, early edge
     - 2,746, 0
     - 662, 5
     - 1,151, 8
   * - hold buffers: scan, elsewhere
     - 713, 124
     - 226, 158
     - 211, 156
   * - hold buffers in all
     - 3,583
     - 1,051
     - 1,526
   * - cells, taps and fill aside
     - 52,511
     - 49,953
     - 50,299
   * - design area
     - 94,106 µm²
     - 93,953 µm²
     - 94,001 µm²
   * - global-route overflow, router markers, wiring faults
     - 348 tracks, 0, 0
     - 516 tracks, 0, 0
     - 362 tracks, 0, 0
   * - flat timing, setup at SS, hold at FF (func)
     - +77.5, +4.3 ps
     - not run
     - +80.1, +2.6 ps

``make hold-check`` fails on this run, as it should against the 1.1
target::

    west ports     1151 buffers     85.57 um2
    early edge        8 buffers      0.67 um2
    scan            211 buffers     17.60 um2
    elsewhere       156 buffers     12.39 um2
      west ports:  1023  bret_data -> u_return/D
      west ports:   115  m2s_req -> u_ingress/D

Flat timing passes in both modes at both corners. Its worst hold at FF is
+2.6 ps, from ``scan_in[174]`` to ``g_port[2].u_port.queue_key[15]``, and
it counts five drivers without parasitics: the two unused full-adder
carries of the top, and three leaf buffers of the tree
(``clkbuf_leaf_16_clk``, ``clkbuf_leaf_17_clk``, ``clkbuf_leaf_29_clk``)
that the early branch left with no load. Those three buffers are waste,
and are listed as open.

Sign-off
--------

The sign-off command's timing and power checks alone (``signoff run
signoff/srf_top.toml --only slack,power -j 8``, 50 min, 5.6 GB at most) ran
on the final layout of this run, with the 1.1 slice's sign-off folder in
place::

    FAIL  slack        34 of 36 items passed, 2388 s
          fail hold/func/FF: -0.000826 ns (at least 0), scan_in[174] to g_port[2].u_port.queue_key[15]$_DFF_P_/SI; 1 of 30340 endpoints miss, by 0.000826 ns in all
          fail hold/shift/FF: -0.000833 ns (at least 0), scan_in[174] to g_port[2].u_port.queue_key[15]$_DFF_P_/SI; 1 of 30340 endpoints miss, by 0.000833 ns in all
    PASS  power        3 of 3 items passed, 3017 s
          note: each srf_slice counts with the 15.45 mW of its own run
    figures: power_mw=134.7 period_ns=1.25 setup_slack_ns=0.094652 hold_slack_ns=-0.000833

The block takes 134.7 mW at SS on the workload, against 192.5 mW in
release 1.0 and the 1.1 target of 150 mW, and setup has +94.7 ps. Hold
misses by 0.83 ps on one scan input at FF, the path that flat timing put at
+2.6 ps. The repair round of this run read the flow's extraction, which
has read hold 2 to 3 ps better than sign-off's on every top so far. The
flow's default repairs on sign-off's own extraction of the filled top
(``runs/top-10-signoff-eco.rst``), which was not run here for lack of time,
so the miss was expected to close there.

The repair round was then run again the flow's default way: sign-off's
extraction of the filled top (``--only parasitics``, whose SPEF files were
taken as soon as they were written), the repair round on it (2 min), and
the slack check alone again (``--only slack -j 12``, 32 min)::

    6_1_before func_FF  setup    294.2  hold      2.0
    6_1_eco func_FF  setup    299.9  hold      5.0
    PASS  slack        36 of 36 items passed, 1916 s
    figures: period_ns=1.25 setup_slack_ns=0.094652 hold_slack_ns=0.005135

Sign-off's timing now gives setup +94.7 ps and hold +5.1 ps at FF, which
meets the 1.1 target of at least +5 ps. The repair added 9 hold buffers on
scan hops (220 on scan, 1,535 in all). The power figure above and the
pictures are from the first repair round. Flat timing was not run again.

Not run
-------

* The top's whole sign-off run, and with it DRC, LVS, the clock checks
  (the port registers' bound among them), IR drop and the record.
* The repair round on sign-off's extraction.
* Scan shift through every chain, the hand-off views and their check.
