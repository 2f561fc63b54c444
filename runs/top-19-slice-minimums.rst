top-19: the top on the slice of slice-10, with the slice's minimums padded by the budget ECO
===========================================================================================

The slice of ``runs/slice-10-estimate.rst`` (commit 05e8d38) takes four of its
minimum input delays from its own side: ``ret_data`` 30.8 ps, ``req_*``
17.2 ps, ``ret_*`` 10.1 ps and scan 29.4 ps, where main had 6, −15, 5 and
12 ps. It pads 22 input paths instead of 1,681, and the top must deliver
those groups no earlier than the minimums at every instance. The top was
built again from its netlist on the new slice views with ``make``, in the
build folder of main, and judged at its budget ECO before any sign-off run:
the block's placed cells, ``make slice-hold-check``, ``make hold-check``,
flat timing in both modes at both corners with its budget check, and the
spine's overflow.

The budget ECO sizes a delay to each short pin
----------------------------------------------

The top's stage ``6_3_budget`` now gives each pin under its group's minimum
plus 2 ps a chain of ``BUFx2`` on the pin's own branch, right ahead of the
pin: one buffer a round, until the pin's earliest arrival, on the placement's
estimate with the extraction rules, has moved by its shortfall
(``flow/srf_top/budget_eco.tcl``). One buffer moved a pin by 10.8 to
23.1 ps. The top's own hold repairs already pad the slice pins to the hold
requirement of the slice's FF view, so the shortfalls left for the stage
were at most 13.5 ps::

    budget ECO: 223 slice input pins under their minimum plus 2 ps
    budget ECO: round 1, 223 buffers, 1 pins still short by the estimate
    budget ECO: round 2, 1 buffers, 0 pins still short by the estimate
    budget ECO: 224 buffers ahead of 223 pins, 0 pins short by the estimate
    router markers left: 0
    wiring faults: 0

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Instance
     - Group
     - Pins
   * - ``u_slice_0``
     - ``ret_data``, ``req_key``, ``req_tag``, ``scan_in``
     - 87, 17, 6, 1
   * - ``u_slice_4``
     - ``ret_data``, ``req_key``
     - 95, 2
   * - ``u_slice_1``, ``u_slice_2``
     - ``scan_in``
     - 7, 8

The west instances ``u_slice_0`` and ``u_slice_4`` receive the return data
and the requests from the early branch. The padding lies at their pins,
which face the spine. Global routing of the top, before the repairs, counts
at most 2,781 nets across the spine's cuts (2,957 on top-18) and 366 gcell
edges over the reduced capacity, all with free tracks. The ECO's incremental
global route stored no congestion marker of its own, and its detailed
routing ended with no marker.

Flat timing's budget check, func mode (shift gives the same but for scan at
32.3 ps)::

    group       minimum  earliest  at
    req            17.2      19.8  func FF u_slice_0/req_tag[14]
    ret_data       30.8      32.9  func FF u_slice_0/ret_data[142]
    ret            10.1      23.3  func FF u_slice_0/ret_entry[1]
    bq_ack         16.0      32.8  func FF u_slice_5/bq_ack_entry[0]
    cfg           -38.1      11.6  func FF u_slice_4/cfg_age_limit[1]
    rst_n          29.0      45.8  func FF u_slice_6/rst_n
    gat_ready      68.0      83.9  func FF u_slice_1/gat_ready
    scan           29.4      32.1  func FF u_slice_1/scan_in[15]
    BUDGET PASS: every instance's earliest arrival at each group is at or above its minimum

Results
-------

Flat timing reads the slice's sign-off extraction from the slice's
``--record`` run on the same slice.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - top-18 (dfd9952)
     - top-19 (05e8d38)
   * - slice placed cells
     - 25,533
     - 23,206
   * - slice hold buffers: input paths (``ret_data``), scan, elsewhere
     - 1,681 (1,445), 128, 7
     - 22 (5), 1, 0
   * - top placed cells
     - 49,597
     - 50,221
   * - block placed cells
     - 253,861
     - 235,869
   * - top hold buffers: west ports, early edge, scan, elsewhere
     - 1,158, 0, 293, 90
     - 1,155, 61, 103, 91
   * - budget ECO buffers (pins)
     - 18 (18)
     - 224 (223)
   * - flat timing: setup at SS, hold at FF, both modes
     - +66.6, +4.1 ps
     - +61.9, +4.3 ps
   * - flat timing's budget check
     - PASS
     - PASS
   * - slice sign-off: setup, hold, power at SS
     - +57.7, +8.4 ps, 15.38 mW
     - +62.7, +5.9 ps, 15.03 mW

The early edge's 61 buffers are the top's hold repairs padding the return
data into ``u_slice_4`` to the slice view's requirement. Kept: the block has
17,992 fewer placed cells and every check above passes; ``make hold-check``
fails as on main (1,216 against 300, listed).

Slice sign-off (``signoff run signoff/srf_slice.toml --record``)::

    figures: ... cell_area_um2=4050.7 ... power_mw=15.028 period_ns=1.25
        setup_slack_ns=0.062725 hold_slack_ns=0.00594 timed_endpoints=26098 ...
    SIGNOFF PASS srf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An earlier sign-off run of the slice, before the scan enable's tree was
repaired, failed only its slew check (``runs/slice-10-estimate.rst``)::

    FAIL  electrical   11 of 13 items passed, 80 s
            fail slew/func/SS: 11 pins over; worst rebuffer202/A 0.3326 ns (at most 0.32), ...

The top's sign-off run fails one item
-------------------------------------

``signoff run signoff/srf_top.toml --record`` on this top failed its
electrical check on one port and passed the other 28 checks; frozen,
antenna, rebuilt, faults and record were not applicable::

    FAIL  electrical   12 of 13 items passed, 2263 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: bret_valid
    PASS  slack        36 of 36 items passed, 2270 s
    PASS  drc          3 of 3 items passed, 2973 s
            note: the deck ran on 314 of the die's 1568 windows; --seed draws others
    figures: ... power_mw=131.16 period_ns=1.25 setup_slack_ns=0.087023 hold_slack_ns=0.005207 ...
    SIGNOFF FAIL srf_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

At sign-off the top has +87.0 ps of setup, +5.2 ps of hold at FF (target
+5 ps) and 131.2 mW with its slices at SS on the workload (134.0 mW on
top-18).

The port's buffer was lost in the repairs, not in the budget ECO. After
placement ``bret_valid`` drives a repair buffer (``load_slew18114``), after
the tree a rebuffer (``rebuffer20656``), and after the setup repair on the
global routes, which rebuilds cones of logic, the gate ``remap21140``
(``AND2x4``) directly. Top-18's setup repair left the port's buffer
(``input17281``) in place. The next step is a port-buffer check after the
top's last repair that puts a buffer back on each input that meets logic
(``insert_buffer``), then the top's stages from there and its sign-off run
again. This top is not signed off, and its figures are kept out of
``runs/signoff.csv``, which keeps top-18's top row and takes this run's
slice row.

The macro gate's feed
---------------------

The first top of this run was built on the slice of slice-10's run C2,
whose macros were clocked 44 ps before its registers' mean at SS. On it the
top's repair on the global routes found the early branch up to 82 ps ahead
before its trim, and the west ports and the early edge took 1,734 and 186
buffers. With the feed chosen by timing (run C5 and after) the branch came
out of the tree 28.9 to 45.7 ps ahead, as on top-18, and the west ports
took 1,155. The trim then took 113 changes and about 50 minutes of the tree
step, where top-18's took 32.

The west-port patch
-------------------

The third west-port approach (``runs/top-16-west-ports.patch``) was built
beside the first top, on the same C2 slice, in a work tree of its own. Its
budget ECO covers the earlier return data that it brings (223 pins padded;
earliest return data 32.8 ps against 30.8 ps), and the west ports and early
edge hold 802 and 61 buffers. But flat timing fails hold in shift mode at FF
by 2.5 ps, and its last hold repair and its budget ECO each leave one router
marker and one wiring fault. It is not applied; the patch stays as it was.

Not run
-------

* The west-port patch on the final slice (C8).
* The project's own checks after the top's sign-off run (hand-off views,
  scan, targets, latency, xcheck, line map) on this build; flat timing with
  its budget check, ``make hold-check`` and ``make slice-hold-check`` ran.
* The release runs: release 1.2 is made from this flow, once the top signs
  off, in a session of its own.
