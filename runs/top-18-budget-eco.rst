top-18: the budget ECO holds the return data at the slice's minimum
====================================================================

The stage was first run on a copy of the release 1.1 build (fd9a1b8), and
then in one ``make signoff`` (``--record``) in a new clone of dfd9952 with an
empty build folder, which rebuilt every stage up to ``5_3_fill`` byte for
byte as the release build had, and ``6_3_budget`` as the first run had. It
adds one stage to the top, ``6_3_budget`` (``flow/srf_top/budget_eco.tcl``). On release 1.1
flat timing's budget check failed at one instance: the return data reached
``u_slice_4`` at 4.4 ps after the mean clock arrival of its registers at
FF, against the slice's minimum of 6 ps (``runs/release-1.1.rst``).

The stage works in flat timing's frame, since the top's own repairs time
the slice by its view, which does not carry the minimums. Flat timing of
``6_2_hold`` at FF in both modes, with the slice's own extraction, writes
every slice input pin's earliest arrival (``slice_inputs_by_pin.tsv``, new).
Each pin under its group's minimum plus 2 ps gets one ``BUFx2`` right ahead
of it, and the changed nets are routed again. The slice is not changed.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - release 1.1 (``6_2_hold``)
     - top-18 (``6_3_budget``)
   * - slice input pins under their minimum plus 2 ps, flat timing with
       the slice's own extraction
     - 18, all ``u_slice_4/ret_data``, the earliest 4.05 ps
     - 0
   * - buffers added
     - none
     - 18 (``budget_buf_*``)
   * - router markers, wiring faults
     - 0, 0
     - 0, 0
   * - earliest ``ret_data`` at FF, flat timing with sign-off's extraction
       of the slice
     - 4.4 ps at ``u_slice_4/ret_data[400]`` (FAIL against 6 ps)
     - 8.3 ps at ``u_slice_4/ret_data[443]`` (PASS)
   * - flat timing, setup at SS, hold at FF (both modes)
     - +66.6, +4.1 ps
     - +66.6, +4.1 ps
   * - top hold buffers: west ports, early edge, scan, elsewhere
     - 1,158, 0, 293, 90
     - 1,158, 0, 293, 90 (the budget buffers are not hold buffers by name)
   * - top placed cells
     - 49,579
     - 49,597
   * - block placed cells
     - 253,843
     - 253,861

Flat timing's budget check, func mode (shift gives the same)::

    group       minimum  earliest  at
    req           -15.0      -4.4  func FF u_slice_0/req_key[24]
    ret_data        6.0       8.3  func FF u_slice_4/ret_data[443]
    ret             5.0      10.7  func FF u_slice_0/ret_entry[4]
    bq_ack         16.0      18.9  func FF u_slice_6/bq_ack_entry[5]
    cfg           -38.1      13.1  func FF u_slice_4/cfg_age_limit[2]
    rst_n          29.0      39.1  func FF u_slice_2/rst_n
    gat_ready      68.0      89.9  func FF u_slice_6/gat_ready
    scan           12.0      23.1  func FF u_slice_2/scan_in[17]
    BUDGET PASS: every instance's earliest arrival at each group is at or above its minimum

The stage's log::

    budget ECO: 18 slice input pins under their minimum plus 2 ps
    budget ECO: u_slice_4/ret_data[400]            4.05 ps, budget_buf_422147
    router markers left: 0
    wiring faults: 0
    6_3_budget func_SS  setup     56.7  hold     19.9
    6_3_budget func_FF  setup    300.0  hold      4.1

Sign-off
--------

``make signoff`` in the new clone of dfd9952 ended with status 0 after
2 h 14 min, beside a CI rehearsal and a second DRC draw of the release build
for its first 45 minutes. Both levels passed with ``--record``, and every own
check passed on the same build, flat timing's budget check included::

    SIGNOFF PASS srf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed, 2121 s
    PASS  drc          3 of 3 items passed, 1329 s
    PASS  clocks       13 of 13 items passed, 3418 s
    PASS  routing      6 of 6 items passed, 4049 s
    PASS  ir           2 of 2 items passed, 4248 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS srf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    VIEWS PASS srf_slice: 11 views
    VIEWS PASS srf_top: 11 views
    SCAN PASS 194 chains of up to 376 flops, 448 bits each, 824 shift cycles at 100 MHz
    TARGETS PASS: 12
    LATENCY PASS
    BUDGET PASS: every instance's earliest arrival at each group is at or above its minimum
    XCHECK PASS control outputs 1110011010
    LINE MAP PASS

The lock check was not applicable in the new clone, which has no locked
limits beside it; ``signoff lock`` in the project's checkout passes. The
record renews the top's row of ``runs/signoff.csv``, which was top-13's; the
slice's row is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Sign-off figure, ``srf_top``
     - release 1.1
     - top-18
   * - setup at SS, hold at FF
     - +85.9, +5.4 ps
     - +85.9, +5.4 ps
   * - power at SS on the workload, with the slices
     - 134.01 mW
     - 134.01 mW
   * - cell area
     - 7,946.3 µm²
     - 7,947.6 µm²
   * - static IR drop
     - 0.89%
     - 0.89%
   * - port registers from the mean arrival
     - 56.2 ps
     - 56.2 ps
   * - wire length
     - 1,614,011 µm
     - 1,614,015 µm
   * - DRC violations (36 and 314 windows)
     - 0
     - 0

The 18 buffers change no sign-off figure beyond its last digits.

Next
----

With the top holding each group at its minimum in flat timing's frame, the
return data's minimum can be set from the slice's side again
(``runs/slice-9-return-budget.rst``): the slice would pad next to none of its
512 return bits, and the top would pad only the pins that arrive early, near
the slice pins. On slice-9's layouts those were the return data pins of the
four west instances, which arrived 8.2 ps after their mean against 45 ps. The
stage adds one ``BUFx2`` a pin, which sufficed here for shortfalls under
2 ps, so it would need a delay sized to each pin's shortfall, up to about
39 ps there. The cost would move
from about 11,500 buffers in the eight slices to a chain on at most 2,048
pins in the top. The west-port patch (``runs/top-16-west-ports.rst``) could
then go in as well, since the stage pads the earlier return data that it
brings. Neither has been run.
