slice-5-signoff
===============

The whole sign-off run of the routed slice of slice-4
(``signoff run signoff/srf_slice.toml``), on the RTL of the gather change and
the testbench as committed with it. The first two whole runs of slice-4 had
failed gatesim on the synthesized netlist. Both failures came from sources
that changed between the builds of the three benches (the top's RTL and a
new throttle sub-test), not from the netlist: built from one set of sources,
the RTL and both netlists gave the same results from every start. With the
sources settled, gatesim passes on both netlists from all four starts.

Every check passes but mutants::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 63.333 % (at least 85), 19 of 30 caught
    SIGNOFF FAIL srf_slice (not signed off): 27 passed; failed: mutants

The survivors sit in entries 15 to 50 and in the cancel picker, which the
runs seldom reach, because allocation takes the lowest free entry. They are
answered with better tests, never by changing the design, and the item
stands in ``signoff/pending`` until then.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-4, second run
     - slice-5
   * - gatesim
     - 22 of 24
     - 24 of 24
   * - mutants, all
     - 18 of 30
     - 19 of 30
   * - setup slack, SS
     - +67.7 ps
     - +67.7 ps
   * - hold slack, FF
     - +11.0 ps
     - +11.0 ps
   * - power, IR drop
     - 22.7 mW, 0.48%
     - 22.7 mW, 0.48%
