slice-7: the macros' clock gate
===============================

Release 1.0's slice sign-off put 21.14 of the slice's 22.71 mW in the four
macros, at SS on the workload. Of each macro's 2.28 mW in the power report,
2.15 mW is internal power on the ``clk`` pin, which the macro's Liberty
charges on every edge whatever ``ce_in`` does::

    u_staging.bank[0].u_sram.u_macro  fakeram7_128x64  internal 0.0021532 W  leakage 0.0001289 W  total 0.0022846 W

The 3 mW a macro that the limits state comes on top, and no change moves
it. The RTL therefore gets one clock gate in ``srf_slice_staging`` ahead of
the four macro clock pins (``u_macro_gate``, the same clock gate wrapper as
the fill lines and the read pipeline use). Its enable is the OR of the
registered terms behind every SRAM access of the next edge: a read at the
head of the request queue, a ready pending read, a read in its second
cycle, the second beat of a fill and a fill line waiting to be written. It
never waits for the match result, which ends the slice's longest path. The
macros' ``ce_in`` is unchanged, so the gate only takes away edges of cycles
with no access. Its test enable is ``scan_en``.

Clock tree
----------

The tree step takes the gate's clock pin off the tree together with the
macros' clock pins, and hangs them on the register tree after it is built.
The first try fed the gate from the level above the nearest leaf buffer, as
1.0 fed the column buffers, and clocked the macros 80 ps after the
registers' mean at SS, because the gate (74 ps) and a column buffer (53 ps)
take far longer than a leaf buffer and its parent. A second try drove the
four macro pins from the gate itself, sized up to ``ICGx5``: that gate's
output reached 330 ps of slew on 104 fF, and the macros came 145 ps late.
The layout now feeds the gate (kept at ``ICGx1``) three levels above the
nearest free leaf buffer, which here is the root buffer's net
(``clknet_0_clk``), with a ``BUFx12f`` beside each column of macros, as in
1.0. The macros are then clocked within 4 ps of the mean at SS and 14 ps
before it at FF, about as in 1.0.

Macro paths
-----------

Worst slack into and out of the macros on the routed slice, from
``make slice-macro-paths`` (the flow's extraction, the macros' typical view
at every corner), before and after. Times are in ps.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Path
     - SS setup, 1.0 / 1.1
     - SS hold, 1.0 / 1.1
     - FF setup, 1.0 / 1.1
     - FF hold, 1.0 / 1.1
   * - to ``addr_in``
     - 138.8 / 185.9
     - 123.4 / 135.4
     - 617.7 / 652.3
     - 24.8 / 42.8
   * - to ``wd_in``
     - 274.0 / 327.6
     - 122.4 / 77.7
     - 735.9 / 742.4
     - 27.0 / 17.3
   * - to ``we_in``
     - 120.9 / 222.9
     - 167.9 / 160.8
     - 616.1 / 659.7
     - 49.1 / 58.5
   * - to ``ce_in``
     - 104.2 / 204.7
     - 159.7 / 171.0
     - 607.8 / 651.0
     - 40.3 / 59.6
   * - from ``rd_out``
     - 885.8 / 872.1
     - 147.2 / 146.7
     - 905.7 / 907.5
     - 168.5 / 152.8
   * - to the gate's enable
     - none / 444.3
     - none / 332.8
     - none / 842.5
     - none / 163.1

The macros' clock arrives against the registers' mean arrival as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Release
     - SS
     - FF
   * - 1.0
     - -7.6 to -6.6 ps
     - -4.6 to -2.3 ps
   * - 1.1
     - -3.8 to -1.9 ps
     - -14.2 to -12.7 ps

Sign-off
--------

The whole sign-off run (``-j 3``, beside the top's release run, 46 min,
4.96 GB at most in one process) passed every check but ``record``, which
compares with release 1.0's figures::

    PASS  equiv        6 of 6 items passed, 344 s
    PASS  power        3 of 3 items passed, 1072 s
    PASS  gatesim      24 of 24 items passed, 2521 s
    PASS  mutants      2 of 2 items passed, 2741 s
    FAIL  record       16 of 19 items passed, 0 s
          fail cell_area_um2: 4436.5, recorded as 4281 (within 85.6)
          fail power_mw: 15.455, recorded as 22.71 (within 0.454)
          fail wire_length_um: 2.2853e+05, recorded as 2.1468e+05 (within 4.29e+03)

A second whole run on the same layout, with ``--record``, gave SIGNOFF PASS
with 28 checks passed, and wrote the slice's rows of ``runs/signoff.csv``
(commit 8212509). Its figures are the 1.1 column below. The power goal was
added to the slice's configuration after the first run. No
mutant of this draw fell on the gate's enable. A mutant that holds it
high changes no output, and the slice's power goal of 17 mW, set in
``signoff/srf_slice.toml``, is what fails then: such a gate is release
1.0's slice, at 22.7 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0
     - 1.1
   * - power at SS on the workload
     - 22.71 mW
     - 15.45 mW
   * - of it in the macros
     - 21.14 mW
     - 13.50 mW
   * - a macro's internal power
     - 2.153 mW
     - 0.242 mW
   * - setup WNS, SS
     - +67.7 ps
     - +74.6 ps
   * - hold WNS, FF
     - +11.0 ps
     - +10.3 ps
   * - port registers from the mean arrival
     - 15.1 ps
     - 8.9 ps
   * - static IR drop
     - 0.48%
     - 0.37%
   * - placed cells
     - 25,938
     - 27,382
   * - cell area
     - 4,281 µm²
     - 4,437 µm²
   * - hold buffers
     - 2,389
     - 3,378
   * - wire length
     - 214,680 µm
     - 228,530 µm

The macros' internal power fell to 11% of 1.0's, which is the share of
cycles in which the slice's workload opens the gate.

What it cost
------------

The slice grew by 1,444 placed cells and 156 µm² of cell area (3.6%), most
of it hold buffers. The ``ret_data`` inputs fail hold by about 23 ps at FF
before repair at both releases, since their minimum input delay is 0 from
the mean arrival. On release 1.0's tree the repair padded 163 of their
registers at the D pin and most of the rest ahead of the input buffers. On
this placement, whose tree has 420 leaf buffers against 495, it padded 775
``line_data`` registers at the D pin, and added 320 more on scan hops. The
gate itself does not take part in those paths. This cost is open: the
same early-clock approach as at the top's west ports would remove it, and
has not been tried at the slice.

Not run
-------

* The top has not been rebuilt on these views in this record.
* The macro's power rests on its typical-only Liberty and the stated 3 mW.
