slice-10: the slice's return-data padding at its cause
======================================================

Each slice of main (run ``top-18``) carries 1,681 hold buffers on its input
paths, 1,445 of them on ``ret_data``, against the target of 100. Run
``slice-9`` found that the slice's repairs pad return bits at every minimum
input delay below 45 ps, while the routed slice's own analysis needs 21.7 ps,
and did not find why. This run takes one path apart, finds two causes in the
flow, fixes both, and then sets the minimums of the groups that the top pads
from the slice's side.

The path
--------

``ret_data[438]`` into ``u_staging.line_data_1[438]``, behind the line gate
``u_staging.u_line_1_gate``, at FF in func mode, on the slice of ``top-18``
(minimum input delay 6 ps, hold margin 12 ps). ``make slice-hold-path`` times
it on one stage's database with one kind of wires, in a session of one
corner or of the repairs' two (``flow/srf_slice/hold_path.tcl``, new). The
reference is the early clock arrival at the input delay's reference
register, the capture the late arrival at the line register. The path after
the tree step has no hold buffer; the routed one has three, which the
global-route session reads on the same netlist as the extraction.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 10 10 10 10

   * - Session at FF
     - mean clock arrival
     - reference
     - capture
     - hold time
     - port buffer
     - slack
   * - tree step, placement estimate
     - 124.0
     - 115.3
     - 138.1
     - 7.4
     - 13.6
     - −17.9
   * - global routes' estimate
     - 136.5
     - 130.2
     - 153.7
     - 8.1
     - 13.8
     - +27.1
   * - routed slice, the flow's extraction
     - 119.7
     - 112.9
     - 131.7
     - 8.0
     - 14.1
     - +32.3
   * - tree step, placement estimate with the extraction rules
     - 120.4
     - 113.3
     - 133.7
     - 7.4
     - 13.6
     - −15.4
   * - global routes' estimate with the extraction rules
     - 120.4
     - 114.8
     - 131.8
     - 7.9
     - 13.8
     - +33.5

The port net, the port buffer and the hold time agree within 0.7 ps. The
difference lies in the clock tree. The layout tool estimates wires by the
platform's layer figures unless it is given the extraction rules, and the
flow never gave them. The global routes' estimate then puts the whole tree
16.8 ps later than the extraction, and the capture behind the gate 22.0 ps
later against 17.3 ps at the reference, so the path reads 5.2 ps shorter.
Its worst wire runs from the root buffer ``clkbuf_0_clk`` to the leaf
buffer that clocks the gate: 27.1 ps against 18.2 ps. With the rules, both estimates put the mean
clock arrival within 0.7 ps of the extraction. Over all 1,024 return-data
endpoints of the routed netlist, the global routes' estimate reads hold at
the median 0.7 ps above the extraction, with 80% of the endpoints between
−1.5 and +2.6 ps.

The second cause is in the repair. On the slice of run C below, after the
global-route step's setup repair, 44 return-data endpoints lay under the
hold margin of 5.9 ps, the worst at +4.5 ps. The hold repair then added 393
buffers and left the return data's worst at +11.4 ps: by default the layout
tool's hold repair also pads ends that meet the margin narrowly. The top's
repairs already ask for failing ends alone; the slice's did not. With that
option the same step adds 32 buffers and leaves the worst at +6.0 ps.

The flow changes
----------------

* The slice's sessions give the estimates the extraction rules
  (``flow/srf_slice/setup.tcl``).
* Both hold repairs of the slice pad only the ends that miss the margin
  (``flow/srf_slice/cts.tcl``, ``flow/srf_slice/route.tcl``).
* The hold margin is 5.9 ps, the difference measured between the flow's
  extraction and sign-off's at FF (``runs/slice-9-return-budget.rst``), in
  place of 12 ps.
* The minimums of four groups are set from the slice's side with
  ``make slice-input-hold`` on the routed slice of run B, whose minimums were
  high enough that it padded none of those groups: each is the group's
  minimum, less its worst slack, plus the margin.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - main
     - run B (high)
     - worst slack at B
     - new minimum
   * - ``req_*``
     - −15 ps
     - 30 ps
     - +18.7 ps
     - 17.2 ps
   * - ``ret_data``
     - 6 ps
     - 45 ps
     - +20.1 ps
     - 30.8 ps
   * - ``ret_valid``, ``ret_entry``, ``ret_miss``
     - 5 ps
     - 25 ps
     - +20.8 ps
     - 10.1 ps
   * - ``scan_en``, ``scan_in``
     - 12 ps
     - 45 ps
     - +21.5 ps
     - 29.4 ps

The other groups keep their minimums, which already lie at or below what the
slice needs (``bq_ack`` −44.2 ps, ``cfg_*`` −67.7 ps, ``rst_n`` 14.8 ps and
``gat_ready`` 3.8 ps at run B). The slice's sign-off configuration bars each
group at its new figure.

Slice runs
----------

Each is a whole slice run from the netlist, counted with
``make slice-hold-check``.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 10 14 14

   * - Run
     - input paths
     - of them ``ret_data``
     - scan
     - elsewhere
     - placed cells
   * - main (``top-18``): 6 ps, margin 12 ps
     - 1,681
     - 1,445
     - 128
     - 7
     - 25,533
   * - A: rules; 6 ps, margin 12 ps
     - 1,296
     - 1,045
     - 38
     - 0
     -
   * - D: rules, failing ends only; 6 ps, margin 12 ps
     - 1,215
     - 1,018
     - 33
     - 0
     -
   * - B: rules; high minimums, margin 5.9 ps
     - 7
     - 3
     - 35
     - 0
     -
   * - C: rules; new minimums, margin 5.9 ps
     - 378
     - 286
     - 36
     - 0
     -
   * - C2: rules, failing ends only; new minimums, margin 5.9 ps
     - 29
     - 14
     - 5
     - 0
     - 23,174
   * - C8: as C2, the macro gate's feed chosen by timing, the scan enable's
       tree repaired (kept)
     - 22
     - 5
     - 1
     - 0
     - 23,206

At today's minimum of 6 ps the two fixes take the input paths from 1,681 to
1,215 buffers (run D): the return data really needs about 25 ps on the
routed slice, so the slice pads it for as long as the minimum stays at 6 ps.
With the minimums from the slice's side and the same fixes (C2), the slice
pads 29 input paths.

The macro gate
--------------

With the estimates on the extraction rules the tree builder made the slice's
tree one level shallower near the macros. The tree step fed the macro gate a
fixed three levels above the nearest leaf buffer, which now reached the
clock port, and the routed slice of C2 clocked its macros 44 ps before the
registers' mean at SS (160.7 against 204.7 ps), where release 1.1 had them
2 ps before it. The slice's timing view then gave the top a minimum clock
tree path of 62 ps at FF in place of 97 ps. The tree step now times each net
from the leaf buffer's input up to the port, with the macros hanging behind
the gate, and feeds the gate from the one that brings the macros nearest the
registers' mean late arrival at SS (``flow/srf_slice/cts.tcl``)::

    macro gate feed clknet_3_1__f_clk: macros 293.5 ps, register mean 190.9 ps
    macro gate feed clknet_leaf_2_clk: macros 255.3 ps, register mean 191.2 ps
    macro gate feed clknet_0_clk: macros 214.1 ps, register mean 194.3 ps
    macro gate feed clk: macros 170.9 ps, register mean 197.9 ps

The root buffer's net it takes is the net of release 1.1, and the view's
minimum clock tree path at FF is 82 ps. On the routed slice
of C8 the macros come 4.8 ps after the registers' mean at SS and 12.7 ps
before it at FF (``make slice-macro-paths``); their worst input has +88.3 ps
of setup at SS and +20.1 ps of hold at FF.

The scan enable's tree
----------------------

Sign-off of C5 failed its slew check at SS in both modes: an ``INVx1`` of the
scan enable's tree drove ten inverters, 21.5 fF with its wire, at 333 ps
against the limit of 320 ps. The setup repair on the global routes had
rebuffered that tree, and no repair of the flow timed it, because both modes
hold ``scan_en`` by case analysis and the layout tool times no slew on a
constant net. The global-route step now repairs slew and load once more after
its setup repair, with the scan enable free for that call and a margin of 10%
on both limits (``flow/srf_slice/route.tcl``). It resized one cell, and
``signoff run --only electrical,slack`` on C8 passed.

``make slice-input-hold`` on C8, func mode (shift gives the same)::

    group      minimum  worst_slack  pads_none_at  endpoint
    req        17.2     8.4          14.7          u_request.slot_2[14]$_DFF_P_/D
    ret_data   30.8     7.1          29.6          u_staging.line_data_0[511]$_DFF_P_/D
    ret        10.1     6.2          9.8           u_staging.line_entry_0[2]$_DFF_P_/D
    scan       29.4     8.3          27.0          u_staging.gat_data[62]$_DFF_P_/SI

Each group would pad none of its bits at a figure up to 2.5 ps under its
minimum, so no minimum is larger than the slice needs by more than that.

The new minimums are requirements on the top, which meets them with its
budget ECO (``runs/top-19-slice-minimums.rst``).
