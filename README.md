# Syenite-SRF

Syenite-SRF is the speculative-read front end of a CXL Type-3 memory
expander, one for each x8 port. It stages lines that MemSpecRd hints fetch
ahead from the DRAM cache or flash, serves MemRd from them, and sends the
other reads to the backend as demand reads. It is built in the ASAP7 PDK for
an 800 MHz core clock, as eight hardened slice partitions (`srf_slice`, four
`fakeram7_128x64` each) under a shared top (`srf_top`).

![Routed top, eight slices round the spine](doc/figures/srf_top_routed.png)

The picture is the routed top of run top-9 (`runs/top-9-frozen-rtl.rst`),
signal routing on M1 to M7 over the eight slice abstracts.

**Status: not signed off.** Both levels are routed and streamed to GDS. The
slice partition passes sign-off (SIGNOFF PASS, `runs/slice-6-signoff-pass.rst`).
The top, run top-9 on the frozen RTL, passes the sign-off
equivalence and structure checks, flat timing and the project's own
checks, and its whole sign-off run has not been completed. Every open item stands in
`signoff/pending`.

## Targets and results

Bench figures come from the RTL at commit 50b5a6a; the slice's figures from
its whole sign-off run on that commit; the top's from run top-9 (flow figures, flat timing
and own checks).

| Target | Limit | Measured | Where |
|---|---|---|---|
| Hit latency | at most 11 cycles | 10 in the workload, worst 11 in the `hits` run; 11 on the slice's final netlist | bench, slice gatesim |
| DRS lines per cycle | at least 1.0 | 1.000 | bench, `workload` run |
| M2S requests per cycle | at least 1.0 | 1.000 | bench, `workload` run |
| Fill and hit per slice | one each every 4 cycles | 4.000 cycles | bench, `workload` run |
| Core clock, slice | 1,250 ps, SS and FF, 5% OCV | setup +67.7 ps, hold +11.0 ps | slice sign-off |
| Core clock, top | 1,250 ps, SS and FF, 5% OCV | setup +77.9 ps, hold +2.2 ps (flow's extraction; sign-off timing not yet run on top-9) | top-9 repair round |
| Flat timing, top with slices | no negative slack | setup +77.5 ps, hold +2.2 ps | `make flat-timing`, top-9 |
| Partition utilization | 52% | 52.04% at the floorplan, 56.35% routed | `make target-check` |
| Channels between partitions | at most 12 um | 10.0 um | `make target-check` |
| SLVT share | at most 28% of cells | 0.9% of the chip (slice 0.6%, top 2.0%) | `make target-check` |
| Static IR drop, slice | at most 1.0% | 0.48% | slice sign-off |
| Static IR drop, top | at most 1.5% | not yet judged | |
| Scan | chains of at most 400 flops | 20 of 302 a slice, 34 of at most 376 at the top, all shift | `make scan-check` |
| Withdrawn 64x256 shape | none in any netlist | none | `make target-check` |
| Mutants | 85% of 30, 70% of 20 in control | slice 30 of 30 and 19 of 20; top 30 of 30 and 20 of 20 | slice sign-off, CI |
| Sign-off | SIGNOFF PASS at both levels | slice SIGNOFF PASS; top not run whole | `signoff/pending` |

At the first synthesis a slice has 20,427 cells (6,022 flops and four
macros) and the top's own logic 32,643. Routed, a slice has 25,938 cells
and the top 52,039, taps and fill aside, about 259,500 in all.

## RTL freeze

The RTL is frozen at commit 758c838, with 20,427 cells a slice and 32,643
for the top's own logic at synthesis, a slice die of 125.064 x 85.59 um and
a top die of 550.256 x 275.18 um (`runs/rtl-freeze.rst`). Later RTL
changes need a reason from a report, a review finding or a failing test.

## Tools

The project needs the installed `signoff` command (the sign-off), a
synthesis tool, a place-and-route tool that takes OpenROAD's Tcl, a
simulator and an equivalence checker. `tools/README.rst` names them, with
their versions and the steps each one runs. OpenROAD draws the pictures,
and Verilator runs the testbench inside the sign-off command. Rumur (Debian
package `rumur`) runs the protocol models.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off lock, design, bench and mutants at both levels, the slice flow through global placement with its checks and equivalence proof, the reset and line map checks, and the early sign-off of both levels |
| `make` | synthesis, placement and checks of both levels and the slice's views |
| `make ci-flow` | the slice through global placement, its checks and the equivalence proof |
| `make tests` | the floorplan check and the withdrawn-shape stop, each on a bad input |
| `make xcheck xcheck-fault` | the four-state reset check, on the RTL and on a broken copy |
| `make line-map line-map-fault` | the line map check on the RTL's macros, and with two macros swapped in its expected map |
| `make model` | the Murphi models of the entry protocol (outside CI, about 5 minutes) |
| `make own-checks flat-timing` | the scan shift, target and latency checks and flat timing, on the routed levels |
| `make TOP_RUN=top-9 handoff handoff-check` | the views for the chip in `build/handoff/`, read back against the routed levels (`doc/integration.rst`) |
| `make handoff-check-fault` | the read-back on a slice hand-off with a pin moved and a SPEF missing |
| `signoff run signoff/srf_slice.toml` | sign-off of the slice, then `signoff/srf_top.toml` for the top |

Make `build/` a link to a folder with room (a few GB) before the first
`make`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module a file |
| `tb/` | testbench, reference model, backend model, macro and cell models |
| `model/` | Murphi models of the entry protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by level, shared procedures in `flow/lib/`, the hand-off rules |
| `tools/` | make include, synthesis script and tool notes |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, review, integration notes, line map, flow notes |
| `runs/` | table and records of the decisive runs |
| `tests/cases/` | bad inputs for the project's own checks |
