slice-9: the return data's minimum set from the slice's side (not kept)
========================================================================

The slice of ``slice-8`` pads its 512 return bits for the west instances,
which receive the return data from the top's early branch: 1,389 of its
1,541 hold buffers on input paths, about 11,000 in the block. This run sets
the return group's minimum input delay from the slice's side instead, so
that the slice pads none of it and the top pads the return data on the
branches to the instances that need it, after the fork. The top was built
on the new slice up to its repair round (``6_1_eco``) and judged there, with
flat timing in both modes at both corners and the block's placed cells.

It is not kept. The block has 10,066 fewer placed cells and flat timing
meets hold, but the top delivers the return data 8.2 ps after the mean at
the west instances, far under the 45 ps minimum, so the budget contract of
flat timing fails. The flow of 617351a was kept, with the configuration
inputs' minimum derived again (``runs/top-17-budget-contract.rst``).

Found first: the committed constraints lacked the budgets
------------------------------------------------------------

The constraints of 617351a set a minimum input delay of 0 on every slice
input. The budgets that ``runs/slice-8-input-budgets.rst`` describes, and
that the flow notes and integration notes state, stand in no commit, so
slice-8's figures cannot be built again from 617351a's files. They now stand
in both constraint files, and the slice's sign-off configuration bars each
group's minimum at its figure. Sign-off's constraint check found the gap:
with the budgets in the constraints and bars of 0 it failed
``input_delay/func`` and ``input_delay/shift``::

    FAIL  sdc          18 of 20 items passed, 861 s
          fail input_delay/func: bq_ack, bq_ack_entry[0], bq_ack_entry[1] and 6 more: [0.016, 0.15] ns
          against the mean clock arrival at SS (min at most 0, max at least 0.15); ...

Changes tried
-------------

* ``ret_data`` minimum 45 ps (from 6 ps), ``cfg_*`` −44.2 ps (from 11 ps).
* Hold repair margin 5.9 ps (from 12 ps): the difference measured between
  the flow's extraction and sign-off's at FF, 5.9 ps on top-12 (+5.1 against
  −0.83 ps) and 2.0 ps on this slice (+12.1 against +10.1 ps).
* The other groups as in slice-8.

Deriving the return data's figure
---------------------------------

``make slice-input-hold`` on the routed slice, at FF on the flow's
extraction. The worst bit, ``ret_data[438]`` into
``u_staging.line_data_1[438]``, has +23.2 ps at a minimum of 45 ps::

      112.8 ^ u_match.row[26].entry_key[0]$_DFF_P_/CLK   (input delay's reference, early)
       45.0  157.8   input external delay
       13.6  171.9 v input2829/Y (BUFx2_ASAP7_75t_R)
      133.4 ^ u_staging.line_data_1[438]$_DFF_P_/CLK     (behind u_line_1_gate, late)
        8.0  141.4   clock uncertainty
        7.4  148.9   library hold time
       23.2   slack (MET)

That is 20.6 ps of capture lateness, 8 ps of uncertainty and 7.4 ps of hold
time, less 14.3 ps through the port and its buffer: 21.7 ps, and 27.6 ps
with the repair margin. The slice's repair runs earlier, on the global
routes' estimate, and there it pads return bits at every figure tried below
45 ps. Each try is a whole slice run, counted with ``make slice-hold-check``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``ret_data`` minimum, margin 5.9 ps
     - Return-data buffers
     - Input paths in all
   * - 29.8 ps
     - 429
     - 646
   * - 29.8 ps, setup repair on failing paths only
     - 421
     - 652
   * - 35 ps
     - 264
     - 508
   * - 45 ps
     - 9
     - 255

The second row held the global-route step's setup repair to the cells of
failing paths, which rules out its sizing as the cause. Why the estimate
reads these paths so much shorter than the extraction is not found.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 617351a (slice-8, top-13)
     - this run (``6_1_eco``)
   * - slice placed cells
     - 25,454
     - 24,164
   * - slice hold buffers on input paths
     - 1,541 (1,389 return data)
     - 255 (9 return data, 52 requests, 25 scan inputs)
   * - slice hold buffers, scan and elsewhere
     - 126, 13
     - 149, 4
   * - slice power at SS (sign-off)
     - 15.35 mW
     - 15.18 mW
   * - slice setup, hold (sign-off)
     - +52.6, +7.3 ps
     - +53.6, +10.1 ps
   * - top placed cells
     - 50,150 (``6_2_hold``)
     - 50,404
   * - block placed cells
     - 253,782
     - 243,716
   * - top hold buffers: west ports, early edge
     - 1,113, 8
     - 885, 654
   * - top hold buffers: scan, elsewhere
     - 207, 263
     - 143, 139
   * - flat timing, setup SS, hold FF (both modes)
     - +75.7, +5.0 ps
     - +81.3, +4.9 ps

The early edge's 654 buffers are the top's padding of the return data at
slices 0, 2, 4 and 6. The slice's sign-off run on this layout passed every
check but the constraint check above, with bars of 0; it is not a record.

Flat timing's budget check::

    ret_data       45.0       8.2  func FF u_slice_0/ret_data[245]
    BUDGET FAIL: req: 2 instance runs below -15 ps, the earliest -19.1 ps (shift FF u_slice_0/req_tag[6]), in u_slice_0, u_slice_4
    BUDGET FAIL: ret_data: 4 instance runs below 45 ps, the earliest 8.2 ps (shift FF u_slice_0/ret_data[245]), in u_slice_0, u_slice_2, u_slice_4, u_slice_6
    BUDGET FAIL: gat_ready: 1 instance runs below 68 ps, the earliest 67.5 ps (shift FF u_slice_2/gat_ready), in u_slice_2

Why it fails
------------

The top's repair pads to the hold requirement of the slice's FF view, which
the routed slice sets, with its own margin of 5 ps. Flat timing of the block
then meets hold with the return data 8.2 ps after the mean at the west
instances. The slice's own analysis needs 21.7 ps on the routed slice, and
its repair 45 ps on the estimate. To meet the contract the top would have
to pad about 37 ps more on 2,048 branches, which costs about what the slices
save. The difference between the slice's own analysis and the block's flat
timing is not broken down here; the part of the clock tree that launch and
capture share in the block, whose derate the slice alone cannot credit, is
one candidate that was not checked.

Not run
-------

* The top's last hold repair (``6_2_hold``) and any sign-off run of the top
  on this slice.
* The third west-port approach (``runs/top-16-west-ports.patch``) on this
  slice. It was started beside this run and stopped at sign-off's
  extraction, since it goes in only if this run is kept.
