slice-6-signoff-pass
====================

The whole sign-off run of the routed slice of slice-4 on commit 50b5a6a,
with the testbench whose new aging, cancel and demand sub-tests answer the
mutant survivors of slice-5 (``signoff run signoff/srf_slice.toml``). The
layout and the RTL are those of slice-5. The slice's pending row for
mutants was removed before the run, since the checker's own run on the new
testbench caught every one of its draw.

::

    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS srf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-5
     - slice-6
   * - mutants, all / control
     - 19 of 30 / 18 of 20
     - 30 of 30 / 19 of 20
   * - setup slack, SS
     - +67.7 ps
     - +67.7 ps
   * - hold slack, FF
     - +11.0 ps
     - +11.0 ps
   * - power, IR drop
     - 22.7 mW, 0.48%
     - 22.7 mW, 0.48%
   * - verdict
     - FAIL (mutants)
     - PASS

Not applicable, as the command states: antenna (the kit has no antenna
rules), frozen, rebuilt, levels, goals and faults (none listed for the
slice). The macros have a typical timing view only, so paths that touch
them, and the macros' power and drop, are estimates.
