slice-4-routed
==============

The placed slice of slice-2 taken through the clock tree, timing repair in
both modes at both corners, routing, fillers and GDS
(``make RUN=base slice-final``), and then through two whole sign-off runs
(``signoff run signoff/srf_slice.toml``). This is the run from which the
routed views and ``doc/figures/srf_slice_routed.png`` are made.

The first tree put the four macros' clock pins on one ``BUFx4`` fed from the
leaf buffer nearest to them. That leaf sat behind a match row's clock gate, so
the macros would have been clocked only while that row was enabled, and one
``BUFx4`` could not drive 100 fF of clock pins::

    u_match.row[20].u_key_gate.u_icg/GCLK (ICGx4_ASAP7_75t_R)     154.8
    clkbuf_macros/Y (BUFx4_ASAP7_75t_L)      slew 336.0           342.6
    u_staging.bank[0].u_sram.u_macro/clk     slew 254.6           362.8
    slack (VIOLATED)                                              -55.1

The macros now get one ``BUFx12f`` for each column, fed only from a branch
that reaches ``clk`` through buffers alone. Their clock then arrives at
209.8 ps, inside the registers' 194 to 217 ps.

Two more faults stopped stages of this run. With the fast libraries loaded
beside the slow ones, the timer warned that the fast corner's XOR and XNOR
views lack an arc group (``STA-1122``), and the warning came while the
constraints were read, which stops a stage. The graph is now built before the
constraints are read. Filler placement then stopped on gaps beside LVT cells
(``DPL-0050``: no fillers found for LVTN), so fillers of all three Vts are
offered.

.. list-table::
   :header-rows: 1

   * - Figure
     - first tree
     - slice-4
   * - macro clock arrival, SS
     - 362.8 ps, behind a clock gate
     - 209.8 ps, no gate
   * - slew at the macros' clock pins, SS
     - 254.6 ps
     - 49.4 ps
   * - hold at ``wd_in[0]`` of bank 0 before repair
     - −55.1 ps
     - +98.0 ps

The repairs after the tree met every scene. The global route left 4 gcell
edges one track over the reduced capacity, all with free tracks, at the seam
between the west macros, and detailed routing ended with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - placed (slice-2)
     - after tree and repair
     - global route
     - sign-off
   * - setup WNS, func SS
     - +54.7 ps
     - +40.1 ps
     - +39.1 ps
     - +67.7 ps
   * - hold WNS, worst corner
     - +22.1 ps (ideal clock)
     - +12.0 ps (FF)
     - +12.1 ps (FF)
     - +11.0 ps (FF)
   * - hold buffers added
     - 0
     - 1,881
     - 508 more
     -
   * - design area
     - 5,460 µm²
     - 5,724 µm²
     - 5,778 µm²
     - 4,281 µm² of cells, 56.3% with taps and macros

Sign-off passed every check of the layout and its timing: slack (36 items,
shift mode included), clocks (skew 25.8 ps, port skew 15.1 ps, clock slew
35.8 ps at TT), electrical, sdc, constrained, exceptions, corners,
parasitics, placement, macros, grid, routing (0 violations), drc (0 judged
markers, 17,274 in rules that stock blocks break too), lvs, power (22.7 mW,
21.1 mW of it the macros) and ir (0.48% against 1.0%), as well as size,
structure, crossings, equiv and rtl.

The first whole run also failed bench, coverage, mutants and gatesim, all on
one bench run: the slice's design file asked for ``+test=cancel_wait``, which
the testbench does not have. Its record check failed because
``runs/signoff.csv`` had no row for the slice. Once the design file named the
test ``cancel``, a second whole run with ``--record`` wrote that row, and
bench and coverage passed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        15 of 15 items passed
    FAIL  gatesim      22 of 24 items passed
            fail synth/test=hits: fails from seed1, seed2, seed3, ones: ... hit latency 12 cycles, limit 11
            fail synth/test=throttle: fails from seed1, seed2, seed3, ones: ... the expected counts are not determined
    FAIL  mutants      1 of 2 items passed
            fail all: 60 % (at least 85), 18 of 30 caught
    SIGNOFF FAIL srf_slice (not signed off): 25 passed; failed: mutants, gatesim

Both failures lie outside the layout. The gate-level runs fail on the
synthesized netlist only, while every run on the final netlist passes, and
the mutants that survive are in the RTL's entry, match, first-one and
staging logic, which the bench has to catch.

Not checked: the macro's own layout (the kit ships none, so drc and lvs take
it as a black box by its LEF pins), and antennas (the kit states no antenna
rules).
