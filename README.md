# Syenite-SRF

Syenite-SRF is the speculative-read front end of a CXL Type-3 memory
expander, one for each x8 port. It stages lines that MemSpecRd hints fetch
ahead from the DRAM cache or flash, serves MemRd from them, and sends the
other reads to the backend as demand reads. It is built in the ASAP7 PDK for
an 800 MHz core clock, as eight hardened slice partitions (`srf_slice`, four
`fakeram7_128x64` each) under a shared top (`srf_top`).

<img src="doc/figures/srf_top_routed.png" alt="Routed top, eight slices round the spine" width="480">

The picture is the routed top of run top-21 at commit 574c4f9
(`runs/top-21-rtl-mends.rst`): the top on the slice of run slice-11,
signal routing on M1 to M7 over the eight slice abstracts. The routed tops
of releases 1.0 to 1.2 look the same at this scale.

**Status: the head of main is laid out at both levels and signed off, and
every check of our own passes but one, which is listed.** The RTL mends four
rules of the interface that release 1.2 broke: aging at `AGE_LIMIT` 255, an
entry freed at once after its cancel or last read, one return an entry (and
a demand index), and demand and promoted requests ahead of every queued
speculative request of their slice. The testbench has a test for each, and
flat timing allows a driver without parasitics only where its net has no
load. Both levels were built again from an empty build folder at commit
574c4f9 (runs slice-11 and top-21, `runs/top-21-rtl-mends.rst`), and one
`make signoff` on that build gave SIGNOFF PASS at `srf_slice` and at
`srf_top` and ended with status 0. The slice was signed off again with the
last testbench (ee73cf1). One target stays missed: hold buffers at the west
ports and the early edge, 1,168 against 300 (open items below). No release
run has been made of the head of main. Release 1.2 is commit 9e615eb
(`runs/release-1.2.rst`, `doc/release.rst`).

Release 1.2 changes three things after release 1.1. The slice's return-data
padding is fixed at its cause (run slice-10, `runs/slice-10-estimate.rst`):
the flow never gave the router's estimates the extraction rules, so they
put the slice's clock tree 16.8 ps late at FF after global routing, and the
slice's hold repair also padded ends that met its margin. With both fixed,
four groups of slice inputs take their minimum input delay from the slice's
side. The top ends with a budget ECO in flat timing's own frame (runs
top-18, top-19), which sizes a chain of buffers to each slice input pin
that it delivers under its minimum. And the same last stage puts a buffer
back at each input port whose buffer a setup repair merged into a gate (run
top-20, `runs/top-20-port-buffer.rst`). In release 1.2 a slice holds 22
hold buffers on its input paths (1,681 in release 1.1), and the block
235,870 placed cells (253,843).

Release 1.0 is commit e768639 (`runs/release-1.0.rst`), release 1.1 is
commit fd9a1b8 (`runs/release-1.1.rst`) and release 1.2 is commit 9e615eb.
To build any of them, check out its
commit in a new clone, make `build/` a link to an empty folder, and run
`make signoff SIGNOFF_OPTIONS=--release`; each took about 2 h 10 min on 15
cores, and release 1.2 about 2 h 40 min.

## Targets and results

Every figure below comes from the build of commit 574c4f9 from an empty
build folder and one `make signoff` on it (`runs/top-21-rtl-mends.rst`):
the sign-off command at both levels, the slice's again with the testbench
of ee73cf1, and the project's own checks on the same build, with `make
hold-check` and `make slice-hold-check` run on that build. The figures of
releases 1.0 to 1.2 are in `doc/release.rst`.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Hit latency | at most 11 cycles | 10 in the workload, worst 11 in the `hits` run, on the RTL and on the final netlists of both levels | bench, gatesim, `make latency-check` |
| DRS lines per cycle | at least 1.0 | 1.000 | bench, `workload` run |
| M2S requests per cycle | at least 1.0 | 1.000 | bench, `workload` run |
| Fill and hit per slice | one each every 4 cycles | 4.000 cycles | bench, `workload` run |
| Core clock, slice | 1,250 ps, SS and FF, 5% OCV | setup +79.3 ps, hold +0.7 ps | slice sign-off |
| Core clock, top | 1,250 ps, SS and FF, 5% OCV | setup +85.6 ps, hold +5.3 ps in both modes | top sign-off |
| Top hold margin (1.1) | at least +5 ps at FF | +5.3 ps in func and in shift | top sign-off `slack` |
| Flat timing, top with slices | no negative slack | setup +66.5 ps at SS, hold +0.6 ps at FF, in both modes | `make flat-timing` |
| Slice minimum input delays at every instance (1.1) | each group's minimum | every group met at every instance; `ret_data` earliest 32.6 ps against 30.8 ps | `make flat-timing` |
| Port registers from the mean clock arrival | at most 62.5 ps | slice 14.8 ps, top 56.4 ps | sign-off `clocks` |
| Partition utilization | 52% | 52.67% at the floorplan (core held at the RTL freeze's size), 54.66% routed | `make target-check` |
| Channels between partitions | at most 12 um | 10.0 um, all six | `make target-check` |
| SLVT share | at most 28% of cells | 3.63% of the chip (slice 4.06%, top 2.02%) | `make target-check` |
| Static IR drop, slice | at most 1.0% | 0.31% | slice sign-off |
| Static IR drop, top | at most 1.5% | 0.87% | top sign-off |
| Slice power (1.1) | at most 17 mW at SS on the workload | 15.03 mW (15.03 in 1.2, 15.38 in 1.1, 22.7 in 1.0) | slice sign-off `power` |
| Block power (1.1) | at most 150 mW at SS on the workload | 131.5 mW with the slices (131.2 in 1.2, 134.0 in 1.1, 192.5 in 1.0) | top sign-off `power` |
| Slice placed cells (1.1) | at most 25,938 | 24,018 (23,206 in 1.2) | slice sign-off |
| Block placed cells (1.2) | fewer than 253,861 | 243,156 (235,870 in 1.2, 253,843 in 1.1) | slice and top sign-off |
| Hold buffers at the west ports and the early edge (1.1) | at most 300 | 1,168 (missed; 1,216 in 1.2, 1,158 in 1.1, 2,706 in 1.0) | `make hold-check` |
| Hold buffers on a slice's input paths (1.1) | at most 100 | 10 (22 in 1.2, 1,681 in 1.1) | `make slice-hold-check` |
| DRC and LVS | clean | no violation at either level; LVS by tracing, ASAP7 has no LVS deck | sign-off `drc`, `lvs` |
| Scan | chains of at most 400 flops | 20 chains of at most 305 flops a slice, 194 chains of at most 382 flops in all, every one shifts | `make scan-check` |
| Withdrawn 64x256 shape | none in any netlist | none in 6 netlists, the hand-off copies included | `make target-check` |
| Mutants | 85% of 30, 70% of 20 in control | slice 100% and 95% (one survivor, unreachable); top 100% and 100% | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| Sign-off | SIGNOFF PASS at both levels, then the release bars | slice SIGNOFF PASS; top SIGNOFF PASS; both with `--record`, no `--release` run of this build | `make signoff` |
| Release run (1.2) | one clean `make signoff` with `--release`, every own check passing | met by release 1.2 (9e615eb); not run on the head of main | `make signoff SIGNOFF_OPTIONS=--release` |

At synthesis a slice has 21,065 cells (6,086 registers and four macros)
and the top's own logic 32,889. Routed, a slice has 24,018 placed cells and
the top 51,012, taps and fill aside, 243,156 in all (`doc/spec.rst`, first
estimates).

Release 1.1 recovered power and area without a change of function, ports,
outline or locked limits: a clock gate ahead of each slice's four macros
(`runs/slice-7-macro-gate.rst`), an early branch of the top's tree for the
west port registers (`runs/top-11-early-clock.rst`), minimum input delays of
the slice by group, set in both constraint files and checked at every
instance by flat timing (`runs/slice-8-input-budgets.rst`,
`runs/top-17-budget-contract.rst`), scan chains ordered by clock leaf, and a
last hold repair of the top on sign-off's own constraints, asking for 5 ps
(`runs/top-13-slice-budgets.rst`). Release 1.2 keeps all of that.

One target is still missed, and it comes from the early branch. At FF the
branch lies only 25 to 37 ps ahead of the mean while it is held inside the
62.5 ps bound at SS, and most `bret_data` bits need 31 to 33 ps, so the west
ports keep about one hold buffer a bit. Three approaches at the west ports
have been made; the third leaves 863 buffers but fails flat hold in shift
by 2.5 ps, so it is kept as a patch of the flow
(`runs/top-16-west-ports.rst`, `runs/top-19-slice-minimums.rst`). The patch
stays in `runs/`, outside the build and CI, and applies at commit 3e1d78f.

## Open items

`signoff/pending` lists the one target that our own check misses in
release 1.2 and on the head of main: hold buffers at the west ports and the
early edge. These items stand open, each with its figure and cause:

- **Hold buffers at the west ports** (target 300): 1,168 on the head of
  main (1,158 at the west ports, 10 at the early edge), 1,216 in release
  1.2, 1,158 in release 1.1 and 2,706 in 1.0. The early branch gains only 25 to 37 ps at FF while it is
  held inside the 62.5 ps bound at SS (R11-1 in `doc/design_review.rst`).
  The best figure, 863, comes from the third approach
  (`runs/top-16-west-ports.rst`) on the slice of slice-10: its return data
  is covered by the budget ECO, but flat timing then fails hold in shift at
  FF by 2.5 ps, so it stays a patch (`runs/top-19-slice-minimums.rst`).
  Three approaches have been made.
- **Block size.** The block has 243,156 placed cells on the head of main
  (235,870 in release 1.2, 253,843 in 1.1) against the plan's 216,000, because the top has twice its
  estimated cells (`doc/spec.rst`).
- **Spine wiring.** About 2,780 nets cross the spine's worst cut against the
  plan's 1,710 (DR-9). Global routing uses part of the router's reserve
  between columns 2 and 3 and at the east end, and detailed routing ends
  with no marker.
- **Estimates.** `fakeram7_128x64` has a typical timing view only, read at
  every corner, and an empty GDS, which sign-off takes as a black box. The
  slice's timing at the macro pins, the macros' power (13.5 of the slice's
  15.03 mW) and DRC and LVS inside the macro outlines rest on that.
- **Equivalence proof in CI.** From release 1.1 the slice's proof runs
  with the checker's control rule off, because with the macros' clock behind
  a clock gate that rule's one point stayed undecided within the budget. The
  proof then does not look for glitches on clocks and resets
  (`tools/README.rst`). The sign-off command's own `equiv` check passes on
  the final slice.
- **DRC sample.** The sign-off command runs the kit's deck on a sample of
  windows. With a second draw (`--seed 2`) on release 1.0's build, 60 of the
  slice's 117 windows and about 438 of the top's 1,568 have been checked,
  with no violation in either draw (`runs/release-1.0.rst`). On release
  1.1's and release 1.2's builds both draws (36 and 314 windows each) found
  no violation; the windows that they share were not counted
  (`runs/release-1.1.rst`, `runs/release-1.2.rst`). On the head of main
  only the first draw ran (36 and 314 windows, no violation).
- **Margins.** The slice's hold at FF is +0.7 ps and flat hold across the
  slice edges +0.6 ps on the head of main (+5.9 and +4.3 ps in release 1.2).
  Both pass, with the slice's core 0.67 points over the 52% that it was
  sized for (`runs/top-21-rtl-mends.rst`).
- **Tests.** The cycle that the mended RTL gains on a free after an age-out
  or a throttle cancel is not seen at the ports, so those parts of
  `free_at_once` also pass on release 1.2's RTL. Bit 0 of `AGE_LIMIT` stuck
  at 1 in a slice's age compare passes `age_limit_max` and is caught only by
  the `aging` run (`doc/verification.rst`).

## RTL freeze

The RTL is frozen at commit 758c838, with 20,427 cells a slice and 32,635
for the top's own logic at synthesis, a slice die of 125.064 x 85.59 um and
a top die of 550.256 x 275.18 um (`runs/rtl-freeze.rst`). Later RTL
changes need a reason from a report, a review finding or a failing test.
The slice's core is held at the freeze's size, so both outlines stand.

## Tools

The project needs the installed `signoff` command (the sign-off), a
synthesis tool, a place-and-route tool that takes OpenROAD's Tcl, a
simulator and an equivalence checker. `tools/README.rst` names them, with
their versions and the steps each one runs. OpenROAD draws the pictures,
KLayout streams the GDS, and Verilator runs the testbench inside the
sign-off command. Rumur (Debian package `rumur`) runs the protocol models.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off lock, design, bench, coverage and mutants at the top, and lock, design and bench at the slice; the slice flow through global placement with its checks and equivalence proof; the slice's views; the reset and line map checks; top synthesis; and the early sign-off of both levels |
| `make` | both levels to GDS: synthesis, layout with its checks, the top's repair round on sign-off's extraction, views and pictures |
| `make signoff` | `make`, then the sign-off command on the slice and the top (with `--record`; `SIGNOFF_OPTIONS=--release` for the release bars), the hand-off views and every own check below |
| `make handoff handoff-check` | the views for the chip in `build/handoff/`, read back against the routed levels (`doc/integration.rst`) |
| `make own-checks flat-timing` | scan shift through every chain, the target and hit-latency checks, and flat timing, on the routed levels |
| `make xcheck line-map tests` | the four-state reset check, the line map check, the floorplan check and the withdrawn-shape stop |
| `make slice-hold-path` | one return-data hold path at FF stage by stage, on a stage's database with the placement's or the global routes' estimate or an extraction (`HOLD_PATH_STAGE`, `HOLD_PATH_WIRES`, `HOLD_PATH_CORNERS`) |
| `make slice-hold-check` | the routed slice's hold buffers by group (input paths, scan, elsewhere), failing above `SLICE_HOLD_LIMIT` (100) on input paths |
| `make top-hold` | the top's last hold repair, on the constraints and SPEF of sign-off's slack check of the repaired top |
| `make top-budget` | the top's budget ECO: flat timing of the last hold repair, then a chain of buffers ahead of each slice input pin under its group's minimum input delay plus `TOP_BUDGET_MARGIN` (2 ps), sized to its shortfall |
| `make hold-check TOP_RUN=NAME` | the routed top's hold buffers by group (west ports, early group's edge, scan, elsewhere), failing above `HOLD_LIMIT` (300) at the west ports and the early edge together |
| `make own-checks-fault xcheck-fault line-map-fault handoff-check-fault hold-check-fault` | each own check on its bad input from `tests/cases/`, which it must fail |
| `make ci-flow` | the slice through global placement, its checks and the equivalence proof |
| `make model` | the Murphi models of the entry protocol (outside CI, about 5 minutes) |

Make `build/` a link to a folder with room (about 20 GB) before the first
`make`. Layout stages start again only when the contents of their inputs
change.

The coverage and mutants of CI and of the top's sign-off run over the whole
RTL of `design.json`, the slice's modules included, because the top's bench
drives all eight slices: the draw flattens `srf_top` with its slices, and
coverage counts the lines and branches of every module. The slice's own
run (`signoff/srf_slice.toml`) draws its mutants from the slice's modules
alone; it runs in `make signoff` and not in CI, because it takes about 13
minutes beyond CI's 20-minute aim.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module a file |
| `tb/` | testbench, reference model, backend model, line map bench, macro and cell models |
| `model/` | Murphi models of the entry protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by level, shared procedures in `flow/lib/`, the hand-off rules |
| `scripts/` | the project's own checks |
| `tools/` | make includes, synthesis script and tool notes |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, review, integration notes, line map, flow notes, release notes |
| `runs/` | table and records of the decisive runs, sign-off record |
| `tests/cases/` | bad inputs for the project's own checks |
