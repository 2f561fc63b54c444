RTL freeze
==========

The RTL is frozen at commit 758c838 (one merge point for each gather
column). From here on an RTL change needs a reason from a report, a review
finding or a failing test, and is recorded here with it.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Flops
     - Die outline
     - Utilization at the floorplan
   * - ``srf_slice`` (ENTRIES 64)
     - 20,427
     - 6,022
     - 125.064 x 85.59 um
     - 52.04%
   * - ``srf_top``, slices apart
     - 32,643
     - 12,593
     - 550.256 x 275.18 um
     - not applicable (partitions and spine)

At freeze the bench passed all twelve runs with coverage above 90% of lines
and branches, and the whole sign-off run of the slice passed every check but
mutants (``runs/slice-5-signoff.rst``). The open mutant survivors are to be
answered by the testbench, which is not frozen.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Release
     - Change
     - Reason from a report
   * - 1.1
     - ``srf_slice_staging``: one clock gate (``u_macro_gate``) ahead of the
       four macros' ``clk`` pins, enabled by the registered terms of every
       SRAM access of the next edge, test enable ``scan_en``
     - 1.0 slice sign-off, power at SS on the workload: 22.71 mW, of which
       the macros 21.14 mW, and of each macro's 2.28 mW, 2.15 mW internal
       power on ``clk`` in every cycle (``runs/slice-7-macro-gate.rst``)
