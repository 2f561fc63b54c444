top-20: a buffer again at each input port that meets logic, and the top's sign-off
===================================================================================

Commit bd41d0b adds a port-buffer step to the top's last stage,
``6_3_budget`` (``flow/srf_top/budget_eco.tcl``). On top-19 the setup repair
on the global routes merged the buffer of the input ``bret_valid`` into a
gate (``remap21140``, ``AND2x4``), and the top's sign-off run failed its
electrical check there. After the budget ECO's chains, the stage now walks
every input port but the clocks. Each port with a load that is neither a
buffer nor an inverter gets a ``BUFx2`` (``TOP_PORT_CELL``) ahead of all
its loads, and the changed nets are routed again with the budget ECO's.

Only ``6_3_budget`` and what follows it were built again, in the build
folder of top-19 (commit 05e8d38). The stage took 40 s::

    budget ECO: 224 buffers ahead of 223 pins, 0 pins short by the estimate
    port buffers: bret_valid met remap21140/B; port_buf_0 ahead of 1 pins
    port buffers: 1 inserted
    router markers left: 0
    wiring faults: 0

Six ``scan_in`` ports drive an inverter. The electrical check counts an
inverter as a port buffer (it passed them on top-19), so the step leaves
them.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - top-19 (05e8d38)
     - top-20 (bd41d0b)
   * - top placed cells; block
     - 50,221; 235,869
     - 50,222; 235,870
   * - sign-off ``port_buffers``
     - fail, ``bret_valid``
     - pass
   * - sign-off setup at SS; worst path
     - +87.0 ps
     - +77.5 ps, ``bret_valid`` to ``u_return.ready``
   * - sign-off hold at FF, func and shift
     - +5.2, +5.2 ps
     - +5.2, +5.2 ps
   * - block power at SS on the workload
     - 131.16 mW
     - 131.16 mW
   * - flat timing: setup at SS, hold at FF, both modes; budget check
     - +61.9, +4.3 ps; PASS
     - +61.9, +4.3 ps; PASS
   * - ``make hold-check``: west ports and early edge
     - 1,216
     - 1,216 (fails, at most 300)

The buffer costs the ``bret_valid`` path 9.5 ps at SS, and it is now the
top's worst setup path, with 77.5 ps to spare.

Sign-off
--------

``signoff run signoff/srf_top.toml --record -j 12`` took 64 minutes, with
nothing else running::

    PASS  electrical   13 of 13 items passed, 1748 s
    PASS  slack        36 of 36 items passed, 1752 s
    PASS  drc          3 of 3 items passed, 1323 s
            note: the deck ran on 314 of the die's 1568 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 3822 s
    figures: ... synth_cells=31943 ... cell_area_um2=8018.3 wire_length_um=1.6312e+06 power_mw=131.16
        period_ns=1.25 setup_slack_ns=0.077501 hold_slack_ns=0.005207 timed_endpoints=62332 ...
    SIGNOFF PASS srf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` takes the top's row from this run. Its slice row is
slice-10's, on the same slice.

The project's own checks
------------------------

``make -k handoff handoff-check handoff-check-fault own-checks
own-checks-fault flat-timing xcheck xcheck-fault line-map line-map-fault
tests hold-check hold-check-fault slice-hold-check`` on the same build:
every check passed and every fault case failed its check, but for
``make hold-check``, which fails as listed::

    VIEWS PASS srf_slice: 11 views
    VIEWS PASS srf_top: 11 views
    SCAN PASS 194 chains of up to 376 flops, 448 bits each, 824 shift cycles at 100 MHz
    TARGETS PASS: 12
    LATENCY PASS
    BUDGET PASS: every instance's earliest arrival at each group is at or above its minimum
    XCHECK PASS control outputs 1110011010
    LINE MAP PASS
    HOLD FAIL west ports and early edge: 1216 buffers, at most 300
    HOLD PASS input paths: 22 buffers, at most 100

The pictures in ``doc/figures/`` come from this build.
