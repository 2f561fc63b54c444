slice-8: minimum input delays from flat timing, chains by clock leaf
=====================================================================

The release 1.1 slice of ``slice-7`` held 3,378 hold buffers against 2,389 in
release 1.0. Every input had a minimum delay of 0 from the mean clock
arrival, which is the slice's own budget and not what the block delivers.
In the block each input comes from a top register through the spine, a
clock-to-output and a wire after the top's clock edge.

Minimum input delays
--------------------

Flat timing now writes the earliest arrival at each group of slice inputs
over the eight instances, against the mean clock arrival at the registers of
the slice that it enters (``slice_inputs.tsv`` in each of its four runs). On
the top of ``top-12``, at FF, the groups arrive between −9.6 ps (``req_*``)
and +73.4 ps (``gat_ready``) after that mean. Each group's minimum input
delay is now its FF figure less 5 ps, in both modes. The table and the
derivation are in the slice's flow notes (``doc/flow.rst``, minimum input
delays), and the integration notes state them as a requirement on the top.
The FF views now ask for 74.5 ps of hold at ``ret_data[3]`` against 56.9 ps,
so the top's timing sees what the slice no longer pads::

    flat: func FF ret_data  11.1  251.6  u_slice_4/ret_data[495]
    flat: func FF req       -9.6  251.9  u_slice_0/req_key[12]

The requests and the return data are launched from the top's early branch,
so their budgets are the smallest. The return data costs the most, because
each bit fans out to a register of both lines. It arrives only 11.1 ps after
the mean at FF and still needs about 20 ps more in the slice alone, plus the
12 ps hold margin. The budgets alone took the buffers on input paths from
2,249 to 1,493 and the slice to 26,326 cells.

Chains by clock leaf
--------------------

Of the remaining buffers, 988 sat on scan hops, 796 of them between flops
of the staging buffer behind different clock gates (the two lines, the
read and output stages). The chains were stitched by place before the tree,
so they changed leaf at 80 to 276 of their 301 hops. The tree step now
orders each chain by clock leaf after the tree is built, with the script that
the top has used since release 1.0, moved to ``flow/lib/scan_reorder.tcl``.
The chains then change leaf 16 to 73 times::

    scan chain 2: 301 flops, 213 leaf changes before and 30 after
    scan chain 9: 301 flops, 276 leaf changes before and 73 after

Tries that were not kept
------------------------

Each try is a whole slice run (about 2.5 minutes on four threads), counted
with ``make slice-hold-check``.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 12 14

   * - Try
     - Input paths
     - Scan
     - Else
     - Cells
   * - minimum of 0 (``slice-7``)
     - 2,249
     - 1,128
     - 1
     - 27,382
   * - budgets from flat timing
     - 1,493
     - 988
     - 1
     - 26,326
   * - and the line gates fed one level nearer the root
     - 1,302
     - 1,070
     - 232
     - 26,441
   * - and a hold margin of 6 ps for the whole slice
     - 1,738
     - 861
     - 0
     - 26,392
   * - and the flow's input budgets raised by 8 ps
     - 1,268
     - 997
     - 2
     - 26,241
   * - budgets and chains by clock leaf (kept)
     - 1,541
     - 126
     - 13
     - 25,454

Feeding the line gates from the root net clocked the line registers 14 ps
ahead of the mean at FF, but the return data still took one buffer a bit at
the port, and the memories' ``wd_in`` pins took 232 more. A smaller hold
margin and raised input budgets inside the flow moved the return data's
count to 1,577 and 1,109 against 1,283, in directions that their margins do
not explain. That is taken as the repair's own spread, and neither change
was kept.

Sign-off
--------

``signoff run signoff/srf_slice.toml --record -j 6`` on the layout of this
record: SIGNOFF PASS, 28 passed, 24.7 minutes. It wrote the slice's rows of
``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 328 s
    PASS  power        3 of 3 items passed, 1064 s
    PASS  gatesim      24 of 24 items passed, 1368 s
    PASS  drc          3 of 3 items passed, 1386 s
    SIGNOFF PASS srf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.0
     - ``slice-7``
     - ``slice-8``
   * - hold buffers on input paths
     - (most of 2,389)
     - 2,249
     - 1,541
   * - hold buffers on scan hops
     -
     - 1,128
     - 126
   * - hold buffers in all
     - 2,389
     - 3,378
     - 1,680
   * - placed cells
     - 25,938
     - 27,382
     - 25,454
   * - cell area
     - 4,281 µm²
     - 4,437 µm²
     - 4,292 µm²
   * - power at SS on the workload
     - 22.71 mW
     - 15.45 mW
     - 15.35 mW
   * - setup WNS, SS
     - +67.7 ps
     - +74.6 ps
     - +52.6 ps
   * - hold WNS, FF
     - +11.0 ps
     - +10.3 ps
     - +7.3 ps
   * - wire length
     - 214,680 µm
     - 228,530 µm
     - 227,139 µm

The worst setup path is ``gat_valid`` to its port (1,065 ps budget), and the
worst hold path ``ret_data[0]`` into ``u_staging.line_data_0[0]`` at FF, on
its new budget.

What is open
------------

* The target of at most 100 hold buffers a slice on input paths is missed:
  1,541, of which 1,389 sit on the return data. The slices of the west half
  take their return data from the top's input and parking registers, which
  are on the early branch, and one slice netlist serves all eight. A top
  that delivered the return data about 25 ps later at FF would let the
  slice drop nearly all of them.
* The budgets were read on ``top-12``, before the top was rebuilt on these
  views. Flat timing on the rebuilt top checks them again.
