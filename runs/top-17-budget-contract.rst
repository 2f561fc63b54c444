top-17: the budget contract and the top's hold margin on the flow of 617351a
=============================================================================

Run ``base`` builds the slice and the top from synthesis at commit cc89378:
the slice's minimum input delays of slice-8, now in both constraint files,
with ``cfg_*`` derived again (−38.1 ps), and the top's last hold repair
asking for 5 ps on sign-off's own constraints (``TOP_LAST_HOLD_MARGIN``, 1 ps
before). Flat timing now checks every instance's earliest arrival at each
group of slice inputs against the group's minimum. The return data's
minimum set from the slice's side was tried first and is not kept
(``runs/slice-9-return-budget.rst``).

The slice passed sign-off with ``--record``: ``SIGNOFF PASS srf_slice: 28
passed``. The top was judged at its repair rounds; no sign-off run of the
top was made on this layout.

Results
-------

Flat timing and the hold buffers from ``make flat-timing`` and ``make
hold-check``/``make slice-hold-check``; the top's hold from the flow's
reports on sign-off's extraction; slice figures from its sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 617351a (slice-8, top-13)
     - top-17
   * - slice placed cells
     - 25,454
     - 25,533
   * - slice hold buffers: input paths, return data
     - 1,541, 1,389
     - 1,681, 1,445
   * - slice power at SS, setup, hold (sign-off)
     - 15.35 mW, +52.6, +7.3 ps
     - 15.38 mW, +57.7, +8.4 ps
   * - top placed cells (``6_2_hold``)
     - 50,150
     - 49,579
   * - block placed cells
     - 253,782
     - 253,843
   * - top hold at FF, func and shift, sign-off's slack check on ``6_1_eco``
     - −0.22 ps in shift (whole run)
     - +4.1, +4.2 ps
   * - top hold at FF after ``6_2_hold``, flow's reports
     - +5.0, +5.0 ps
     - +4.1, +4.1 ps
   * - top hold buffers: west ports, early edge
     - 1,113, 8
     - 1,158, 0
   * - top hold buffers: scan, elsewhere
     - 207, 263
     - 293, 90
   * - flat timing, setup SS, hold FF (both modes)
     - +75.7, +5.0 ps
     - +66.6, +4.1 ps
   * - earliest ``ret_data`` at FF against 6 ps
     - 11.1 ps (top-12)
     - 4.4 ps, ``u_slice_4/ret_data[400]``
   * - earliest ``cfg_*`` at FF
     - −3.6 ps against 11 ps
     - 13.1 ps against −38.1 ps

Flat timing's budget check, func mode (shift gives the same)::

    group       minimum  earliest  at
    req           -15.0      -4.4  func FF u_slice_0/req_key[24]
    ret_data        6.0       4.4  func FF u_slice_4/ret_data[400]
    cfg           -38.1      13.1  func FF u_slice_4/cfg_age_limit[2]
    gat_ready      68.0      89.9  func FF u_slice_6/gat_ready
    BUDGET FAIL: ret_data: 1 instance runs below 6 ps, the earliest 4.4 ps (func FF u_slice_4/ret_data[400]), in u_slice_4

What misses
-----------

* **The return data reaches slice 4 at 4.4 ps, under its 6 ps.** Flat timing
  meets hold there, but the contract fails. The top's repair pads to the
  slice's FF view, whose requirement the routed slice sets, and nothing in
  the top's flow holds the return data at the slice's minimum. On top-12 it
  arrived at 11.1 ps with no padding. ``cfg_*`` now meets its minimum.
* **Top hold at +4.1 ps, against the 5 ps target.** The last hold repair
  asked for 5 ps on sign-off's constraints and SPEF, found one endpoint
  under it (``g_port[3].u_port.queue_key[14]``, scan input, +4.07 ps), and
  resized one cell, which its estimate put at +5.36 ps. The flow's reports
  on the re-extracted result read +4.1 ps in both modes.
* **The block is 61 cells larger** than 617351a's (253,843 against 253,782):
  the slice takes 79 cells more, 1,445 return-data buffers against 1,389.
* The west-port target (300) stays missed at 1,158, and the slice's input
  paths at 1,681 against 100.

Not run
-------

* The top's sign-off run on this layout, and with it DRC, LVS, the clock
  checks, IR drop and the record. The figures of release 1.1 stay those of
  617351a's top-13 (``runs/top-13-slice-budgets.rst``).
* ``make scan-check``, target-check, latency-check and the hand-off views on
  this build.
