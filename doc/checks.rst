Project checks
==============

The sign-off command covers function, timing, power and the physical checks
of the slice and the top. Three short checks of our own cover what it does not
measure: a scan shift simulation through every chain, the targets of the
specification that no sign-off step reads, and the hit latency on the final
netlists. They read the final views under ``build/srf_slice/final`` and
``build/srf_top/final`` as they stand and never start the flow. A missing
file, report or log fails the check, and so does a crash.

The other checks of our own are the flat timing of the top with its slices
(:doc:`flat_timing`), the four-state reset check and the line map check
(:doc:`verification`, :doc:`line_map`), and the read-back of the hand-off
views (:doc:`integration`). ``make signoff`` runs all of them after the
sign-off command.

Each check has a make target that runs it and a second one that runs it on a
bad input, where it must fail. The make rules are in ``tools/dft.mk``, the
scripts in ``scripts/``. Outputs go to ``build/checks``.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Target
     - Check
     - Time
   * - ``scan-check-slice``
     - the slice's 20 chains on its final netlist
     - 10 s
   * - ``scan-check-top``
     - all 194 chains on the top's final netlist, slices included
     - 80 s
   * - ``target-check``
     - the targets that sign-off does not measure
     - 80 s
   * - ``latency-check``
     - hit latency from sign-off's gate-level runs
     - 1 s
   * - ``own-checks``
     - all of the above (``scan-check`` is both scan targets)
     - 3 min
   * - ``own-checks-fault``
     - ``scan-check-fault``, ``target-check-fault`` and
       ``latency-check-fault``, each of which must see its check fail
     - 1 min

Scan shift
----------

Every flop of both levels is an ``SDFH`` scan flop, which has only an
inverted output, so a chain of odd length inverts unless an inverter on a hop
makes up for it. The check first traces each chain in the netlist and then
shifts patterns through all of them in the simulator.

The trace (``scripts/scan_chains.tcl``) starts at each ``scan_out`` port and
follows the driver of each net back through buffers, inverters and the scan
flops' ``SI`` pins until it reaches a ``scan_in`` port. It counts the flops
and the inversions on the way. It fails if a chain runs back to a constant, an
undriven net, another cell, a loop or another chain's input, if a chain holds
more than 400 flops, or if a scan flop is on no chain or on two, and it holds
every chain to the flow's own record:

- the slice: ``scan_report.txt`` of the run whose ``6_3_finish.v`` equals the
  final netlist (length, inversion, first and last flop),
- the top: the chain lines of the clock-tree stage log (``4_1_cts.log``,
  written when the chains are ordered again by leaf) of the run whose
  ``6_1_eco.v`` or ``5_3_fill.v`` equals the final netlist (length).

At the top a slice's chain counts as the slice's traced length and inversion,
and chain *k* below 160 must pass through ``u_slice_s`` chain *c* with
*k* = 20\ *s* + *c* and through no flop of the top. The trace writes
``chains.txt`` (length, inversion, first and last element of every chain) and
``chains.memh``, the table that the simulation checks against.

The testbench ``tb/srf_scan_tb.sv`` holds ``scan_en`` high, runs ``clk`` at
10 ns and leaves every functional input open. Each chain gets its own
448-bit pattern, which is longer than the 400-flop limit:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Value
   * - 0 to 15
     - a single one at bit 4 (the walking one)
   * - 16 to 23
     - the chain's number, so that two crossed chains cannot pass
   * - 24 to 31
     - zero
   * - 32 to 447
     - ones and zeros in turn

Bit *k* goes in before rising edge *k* + 1. After edge *n* the scan output of
a chain of length *L* must be unknown while *n* < *L*, since every flop starts
unknown, and must equal bit *n* − *L*, inverted for an inverting chain, from
edge *L* on. So a chain one flop short or long, or with the wrong inversion,
fails. The run prints ``SCAN PASS`` or the chains that failed and
``SCAN FAIL``.

The simulation runs the final netlists without timing (``-nospecify``) from an
unknown state, with the macro model ``tb/models/fakeram7_128x64.v``. The kit
models only its RVT cells, so ``scripts/cell_models.tcl`` writes their models
again under the LVT and SLVT names, with empty fillers and taps, into
``build/checks/scan/asap7_cells.v``. The top's run compiles the slice's final
netlist with the top's, so the 160 slice chains are shifted through the top's
ports and wiring as well. The check shows that every chain shifts at all and
has the recorded length and inversion. Shift timing at 100 MHz is checked by
sign-off in the shift mode, and capture is not simulated.

``scan-check-fault`` writes two copies of the slice's final netlist with
``tests/cases/scan_fault.tcl``. In one the scan inputs of the 100th and the
200th flop of chain 7 are swapped, which leaves a chain of 201 flops and a loop
of 100. In the other the 100th flop's scan input is tied to 0. Both must fail
the trace against the slice's scan report and the simulation against the good
netlist's table.

Targets
-------

``scripts/check_targets.tcl`` reads the final DEFs, LEFs and netlists as text
in plain Tcl and prints one line for each target with its figure and PASS or
FAIL. It exits with 1 if any target fails. ``-targets`` picks some of them and
``-slice_def``, ``-top_def`` and the like name other inputs.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Target
     - Measured as
     - Limit
   * - utilization
     - The floorplan sizes the slice's core for the cells as they stand at
       placement. We measure that figure on the run that made the final
       DEF: the cells and taps of ``3_scan.def`` (after the scan swap), one
       ``BUFx2`` for every signal port but ``clk``, and the four macros, over
       the core (the extent of the rows). The placed (``4_4_placed.def``) and
       routed figures add the repairs, the clock tree and the hold buffers,
       and are reported only.
     - 52% ±1 point
   * - channels
     - The gap between neighbouring slices of a row in the top's DEF, from
       their placement and the width in the slice's LEF. The 84 µm spine
       between the rows holds the top's logic and is no plain channel.
     - 12 µm
   * - slvt
     - ``*_SL`` cells over all standard cells in the final netlists,
       fillers and taps apart, for the slice, for the top, and for the chip
       as eight slices and the top
     - 28%
   * - withdrawn
     - any mention of ``fakeram7_64x256`` in the synthesized and final
       netlists of both levels and in their hand-off copies
       (``build/handoff``), six netlists in all
     - none
   * - layers
     - The highest metal of every net's wires, vias and pins. The slice may
       use M6 at most for everything. At the top, signals may use M7 at most,
       and only supply nets may reach M8 and M9.
     - M6, M7
   * - pins
     - The die edge that each signal pin touches. The slice has all of its
       pins on the north edge, which faces the spine. The top has
       ``m2s_*`` and ``bret_*`` on the west edge, ``breq_*`` and ``drs_*`` on
       the east edge, and ``axil_*``, ``scan_*``, ``clk``, the resets and
       ``ctl_phase`` on the south edge. A pin outside these groups fails.
     - as listed
   * - orientation
     - The slice's banks as the floorplan places them, two mirrored pairs
       (bank 0 R180, 1 MY, 2 MX, 3 R0). At the top, slices 0 to 3 west to
       east in the south row in R0, and slices 4 to 7 in the north row in MX.
     - as listed

``target-check-fault`` runs three bad inputs, each on its own target: a DEF
of the top with ``u_slice_1`` moved 10 µm east, which leaves a 20 µm channel,
a copy of the slice's netlist with every cell whose name starts with A, B, I,
N, O or X (AND, AO, BUF, INV, OA, XOR and the like) made SLVT, and ``tests/cases/withdrawn_macro.v`` as the slice's
synthesized netlist.

Hit latency
-----------

The testbench measures the hit latency in its ``hits`` run (``NOTE worst hit
latency``) and in its ``workload`` run (``FIGURE hit_latency_cycles``), and
fails any hit over 11 cycles. Sign-off runs it on each level's final netlist.
``scripts/check_latency.tcl`` reads those logs
(``build/signoff/LEVEL/gatesim/final/run.test=hits.*.log`` and
``run.test=workload.*.log``) and reports the worst figure of each. A level
fails if either kind of log is missing, if a log has no figure or no
``BENCH PASS``, if a log is older than the level's final netlist, or if a
figure exceeds 11 cycles. ``latency-check-fault`` writes a hits log and a
workload log of 12 cycles for a slice and expects both to fail.

Latest results
--------------

The results are those of the release build (``make signoff`` at commit
e768639, ``runs/release-1.0.rst``): the slice's run ``base`` (stage
``6_3_finish``) and the top's run ``base`` (stage ``6_1_eco``, the same
layout as ``top-10``). The gate-level runs are those of sign-off on each
level's final netlist.

.. list-table::
   :header-rows: 1
   :widths: 32 46 22

   * - Check
     - Figure
     - Result
   * - scan, slice
     - 20 chains of 301 and 302 flops, 18 inverting, 6,022 flops, all as
       in the scan report
     - PASS
   * - scan, top
     - 194 chains: the top's 32 core chains of 376 flops (the last 370) and
       2 control chains of 284 and 283, 12,593 flops, all as in
       ``4_1_cts.log``, and the 160 slice chains through the top's ports
     - PASS
   * - utilization
     - 52.04% at the floorplan, placed 53.25%, routed 56.35%
     - PASS
   * - channels
     - 10.008 µm, all six
     - PASS
   * - slvt
     - slice 0.61% (159 of 25,938), top 1.62% (851 of 52,511), chip
       0.82% (2,123 of 260,015)
     - PASS
   * - withdrawn
     - none in the 6 netlists
     - PASS
   * - layers
     - slice M6 for signals and supplies, top M7 for signals and M9 for
       supplies
     - PASS
   * - pins
     - slice 1,257 signal pins on the north edge, top 1,702 on their edges
     - PASS
   * - orientation
     - banks R180, MY, MX, R0, south row R0, north row MX
     - PASS
   * - hit latency, slice
     - hits 11 cycles, workload 10 cycles, 4 logs each
     - PASS
   * - hit latency, top
     - hits 11 cycles, workload 10 cycles, 4 logs each
     - PASS

Every fault target saw its check fail. The swapped chain traced to 201 flops
and the cut chain to 202, and both failed the simulation on chain 7 from edge
201 and 202 on. The moved slice gave a 20.008 µm channel, the SLVT copy
76.78% of the slice's cells, and the withdrawn macro was found in its netlist.
