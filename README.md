# Galveston-ARE

Galveston-ARE is the barrier-synchronized FP32 allreduce engine of one port
group of the HPC switch. Eight child links deliver rows of 256 bits into
per-child SRAMs, a slot tracker releases a slot when every member child has
delivered all 32 rows, and a combiner adds the rows in ascending child order
through eight FP32 lanes with round to nearest even. The 32 result rows leave
on a 256-bit parent port, one every 8 cycles with a full group. A 576-bit bus
of the port group crosses the block through two register stages. The block is
`are_top`, one flat level on ASAP7, with an AHB-Lite register file at
250 MHz, closed for the long-life grade (slow corner at 0.63 V and 100 C with
aging derates) in two speed grades of its core clock, 850 MHz and 1 GHz.

![Routed are_top of release 1.2 (run h2), 306 x 204 um: the eight ingress SRAMs in two quads with their channels, the output SRAMs at the north of the center column, the pass-through columns at the west and east edges with the hop's repeater columns between them, and the clock trunk on M6 (cyan) and M7 (pink)](doc/images/are_top.png)

## Release 1.4

Release 1.4 is release 1.2 at 850 MHz, unchanged, and the 1 GHz grade with
spare cells in its base and metal-only ECO 2 made with them. Release 1.2 is
release 1.1 with functional ECO 1, which makes the `ABORTS` and `LATE`
counters stop at 0xFFFF. The 1 GHz grade is release 1.2's RTL laid out at a
1.0 ns core period in release 1.1's outline, with its pins and M9 straps.
Its base now holds 73 clusters of spare gates beside the registers, ahead of
its base-layer tape-out, and ECO 2 wires two of them in, in metal only, so
that a `TIMEOUT` of 1 acts as 2 (the specification's sections "Speed grade
at 1 GHz" and "Spare cells and metal-only ECO 2"). Release 1.3, the grade
without spares, and the earlier releases are in the
[Release history](doc/releases.rst).

The closing run h3, `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout beside the project at commit d4c6f0f, gave "SIGNOFF PASS
are_top_1ghz: 28 passed" for the grade's base with spares, "SIGNOFF PASS
are_top_1ghz-eco2: 30 passed" for ECO 2, "SIGNOFF PASS are_top: 28 passed"
for release 1.1's configuration, whose layout is the start of ECO 1, and
"SIGNOFF PASS are_top-eco1: 30 passed" for release 1.2, with every own check
and every hand-off check passing, and wrote `runs/signoff.csv` with rows for
the four (`runs/signoff-h3-summary.txt`). It took 88 minutes. Release 1.2's
layouts are those of release 1.3 byte for byte (base DEF sha256 503f2623...,
ECO 1 dffa7912...). The grade's abstract, written from ECO 2's layout, is
release 1.2's byte for byte, obstructions included.
The release run r6, `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout beside the project at commit 0cb4f8a, which records run h3, built
the same four layouts byte for byte and gave "SIGNOFF PASS are_top_1ghz:
29 passed", "SIGNOFF PASS are_top_1ghz-eco2: 31 passed", "SIGNOFF PASS
are_top: 29 passed" and "SIGNOFF PASS are_top-eco1: 31 passed", with the
lock and the record passing in each, ECO 2's fault caught and every own and
hand-off check passing (`runs/signoff-r6-summary.txt`). Release 1.4 is
commit 0cb4f8a.

| Target | Limit | 850 MHz, release 1.2 (run h3) | 1 GHz grade with ECO 2 (run h3) |
|---|---|---|---|
| Core clock at SS, setup slack | 35 ps uncertainty, aging derates; 1176.5 ps with a goal of +35 ps, or 1.0 ns with a goal of 0 | +54.9 ps func, +773.1 ps shift | +16.9 ps func, +785.1 ps shift |
| Hold slack, FF and SS | 8 ps uncertainty; the grade's goal 0 | +7.5 ps FF, +18.4 ps SS (SS with the aging derate) | +7.9 ps FF, +16.6 ps SS (SS with the aging derate) |
| FF hold endpoints under 5 ps | reported (own check, own extraction) | 0 (170 under 10 ps) | 0 (0 under 10 ps) |
| Core-domain skew | 80 ps | 63.6 ps SS, 44.4 ps FF by the own check (48.8 and 32.8 ps over the registers alone), 44.7 ps by sign-off | 62.9 ps SS, 39.4 ps FF by the own check, 39.5 ps by sign-off |
| Clock transition at every tree pin, every corner and mode | 40 ps | 35.9 ps SS, 27.6 ps FF | 37.0 ps SS, 29.5 ps FF |
| Clock trunk on M6 and M7 | 95% | 96.60% core_clk, 98.32% fab_clk | 97.41% core_clk, 99.05% fab_clk |
| SLVT share of cells | 28% | 5.78% | 4.86% |
| Static IR drop per rail | 2% | 1.36% VDD, 1.43% VSS (the block's own, to which the top's share adds) | 1.59% VDD, 1.69% VSS |
| Throughput, result_cycles x lanes - 64 x result_rows | 0 or less | -232 | -232 |
| Port budgets, uncertainty, derates | as the specification | sdc, constrained and clocks checks PASS | sdc, constrained and clocks checks PASS |
| Outline and pins | 306.18 x 204.12 um (62,497 um2), pins fixed | release 1.1's | the same outline, pins and M9 straps (`check-lef-outline`: 0 lines outside the obstructions) |
| Pass-through latency | exactly 2 cycles | 2 (bench, and the gate-level check of two abutted copies) | 2 (the same checks on ECO 2's netlist) |
| Data transition | 80 ps | worst 75.0 ps at SS | worst 72.3 ps at SS, a pass-through hop repeater |
| Placed standard cells (own cell report) | 60,000 at 850 MHz, 66,000 for the grade | 58,165 | 62,154, spares and ties included |
| Cell area (`cell_area_um2`) | 8,800 um2 at 850 MHz, 9,600 um2 for the grade | 8,377.1 um2 | 8,907.7 um2, spares and ties included |
| Power at the workload (`power_mw`) | 54.0 mW at 850 MHz, 63.5 mW for the grade | 52.27 mW | 62.62 mW |
| Spare cells (own spare check) | every kind within 25 um of every register | none | 1,095 gates and 146 tie cells in 73 clusters (138.4 um2, 2.0% of the placed cells), every kind within 22.4 um, 1,093 gates free after ECO 2 |
| ECO changes (`cells_added`, `cells_removed`, `cells_moved`, `cells_resized`, `nets_rerouted`) | ECO 2: 0, 0, 0, 0 and 150 | ECO 1: 40 added, 0 moved, 93 nets (run h1) | 0, 0, 0, 0 and 6 nets, on M1 to M4 and V1 to V3 only |
| Wire length | reported | 726,442 um | 739,999 um |
| Mutants caught | 85% overall, 70% control | 30 of 30, 19 of 20 (the survivor is proved equivalent, `make proofs`) | 30 of 30, 19 of 20 (the same survivor) |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | 100% lines, 99.5% branches |
| DRC, LVS, routing | no class beyond a stock block's, no overflow | PASS | PASS |

The figures are those of the closing run h3 (commit d4c6f0f). The commits
after it change records and documents, and route one call of ECO 2's stage
through `tools/` with the same layout byte for byte, and run r6 at 0cb4f8a
read the same figures. The grade's cell
report is in `runs/cells-h3-1ghz.rst`, and the record of the spare cells
and ECO 2, with every attempt and a table of release 1.3's grade against
the base with spares and ECO 2, in `runs/eco-2.rst`.

The block is one flat level, so the sign-off timing is the flat timing. The
figures that rest on the SRAM macros are estimates, since the macros have a
typical timing view only and their power is the Liberty's plus a fixed
figure per macro (see the specification's power sections).

## The 1 GHz grade

- `grade/design.json` is the grade's design description: ECO 1's patched
  RTL and bench (the copy that `make eco-src` makes), the core clock at
  1.0 ns and the bench at `+period_ns=1.0`, with the crossing run at a
  fabric ratio of 7 in place of 4.
- `signoff/are_top_1ghz.toml` is its sign-off configuration. It includes
  the grade's locked limits and the settings that every configuration
  shares (`signoff/are_top.common.toml`), and has its own modes (the
  functional constraints take the period from `CORE_PERIOD`), macro power at
  1 GHz and goals. Release 1.1's modes, macro power and goals are in
  `signoff/are_top.850mhz.toml`, which release 1.1 and ECO 1 include.
- `flow/grade_1ghz.tcl` holds the settings in which the grade's layout
  differs from release 1.1's: the whole setup repair after placement with
  x3 and x4 flops kept out, the trunk balance at 30 ps, a repeater ahead of
  a macro clock buffer that stands far from its gate, and a hold pad at
  each register pin that an input port reaches. The floorplan takes every
  pin from release 1.1's floorplan.
- `make grade-layout` builds it under `build/grade1ghz`, `make grade-place`
  stops after placement with its timing by class, and the run record
  (`runs/grade-1ghz.rst`) gives every trial and its cause.
- The stage `flow/spares.tcl` puts the spare cells into the grade's base
  after global placement, with the kit, grid and reach of
  `flow/grade_1ghz.tcl`, and `make check-spares` (part of the grade's own
  checks) reports them by kind and fails on a missing kind or a register
  farther than 25 um from a free spare of each kind.
- ECO 2's patches and design description are in `eco2/`, and `make eco2-src`
  applies them to a copy of ECO 1's patched sources under `build/eco2/src`.
  `make eco2-layout` runs the stage `flow/eco2.tcl` on the grade's routed
  base into `build/eco2`, and `signoff/are_top_1ghz_eco2.toml` signs it off
  with the grade's settings (`signoff/are_top.1ghz.toml`), a `[frozen]`
  table and the ECO's goals. The run record (`runs/eco-2.rst`) gives the
  spares' placement, the ECO's nets and layers and every attempt.

## Open items

- The 1 GHz grade's tightest setup paths run from `child_flit_valid` into
  the input registers' clock gates (+16.9 ps at SS in run h3): the pin has
  about 180 ps to the gate's enable, and the path is SLVT from the port
  buffer on. A flit register ahead of the enable would remove the class,
  but it is an RTL change with new registers, which the grade can no longer
  take in metal (the spare kit has no flip-flop).
- The grade's worst clock pin reads 37.0 ps at SS against 40 ps. Gates of
  28 flops read 37.6 ps on the flow's extraction but put a pass-through hop
  piece over the 80 ps data limit (run t7).
- The grade pads the register pins that input ports reach with one delay
  cell each, because the flow reads the hold of port paths about 10 ps
  more optimistically than sign-off.
- The spare cells' reach is measured from their outputs. An x1 source gate
  drives the input of an INV, NAND2, NOR2 or NOR3 spare only about 10 um
  away, so a change with a farther source must take the cluster's buffer
  first (the specification's section "Reach"). The own spare check counts
  flip-flops, not clock gates.
- ECO 2's configuration runs the new bench run `timeout_one` in place of
  the second random seed, since sign-off takes at most 12 runs. The grade's
  and ECO 1's configurations still run that seed on the RTL without ECO 2.
- Sign-off's frozen check holds the layers that its `layers` key lists, so
  ECO 2's configuration lists the layers that keep their masks (V4 to M9)
  rather than those that the change may touch (M1 to M4, V1 to V3).
- Release 1.2's items stand: clock transition and skew above release 1.0's,
  the pass-through hop's slew margin (its worst piece reads 74.5 ps at SS
  in release 1.2 and 72.3 ps in the grade), FF hold a few ps above zero
  in both grades, ECO 1's stage not checking the carry's polarity itself,
  no bench run of `CLEAR[8]` with events in the same cycle, and the mutant
  survivor proved by `make proofs`, which sign-off does not read.
- The IR figures are the block's own, and the switch top's drop to the
  block's M9 straps adds to them.
- The hand-off timing counts port delays from the clock edge at the port,
  so port paths read some tens of picoseconds worse there than at sign-off.
- The macros count 2.95 to 2.96 mW each at 850 MHz in release 1.2's power
  run, a little under the 3.0 mW that the additions were set for in release
  1.1.

## Building and testing

The test command, which CI runs on every landing through `.ci/run`, is

    make ci

It runs the reference model's self-test, the sign-off command's checks of
the design description, the testbench, its coverage and its mutants, the
flow through detailed placement with the equivalence check of the placed
netlist against the RTL, the early sign-off run on the placed design, the
floorplan check and the own checks that fit the placed design, then the
patched model's tests and the ECO configuration's lock, design, bench,
coverage and mutants on the patched copy, and last the 1 GHz grade's lock
and design checks, its flow through detailed placement with the equivalence
check of that netlist, its early sign-off, its floorplan check and the
spare check of its placed base with that check's fault, and ECO 2's
patched model tests and its configuration's lock, design, bench, coverage,
mutants on its patched copy. The grade's bench, coverage and mutants are
those of ECO 1's configuration, whose RTL and bench files the grade shares,
at 850 MHz. It took 11 minutes at commit d4c6f0f on this machine.

`make signoff` rebuilds release 1.1 from a clean checkout to GDS and runs
its own checks (clock transition, skew, hold margin, trunk layers, SLVT
share, floorplan, scan shift through every chain, four-state reset), its
whole sign-off and the cell report (`make cell-report`, which fails above
60,000 placed cells), then ECO 1 (the patched copy, its synthesis as the
reference of the equivalence check, its layout stage, the same own checks,
its whole sign-off and cell report) and release 1.2's hand-off views. Beside
that chain it builds the 1 GHz grade's base with its spare cells from
synthesis to GDS and runs its own checks (the spare check among them), its
whole sign-off and its cell report (which fails above 66,000), then ECO 2
(its patched copy and synthesis, its stage on the grade's routed base, the
same own checks, its whole sign-off and cell report), and after both the
grade's hand-off views from ECO 2's layout. Every step runs even when one
misses, and a miss fails the target. `SIGNOFF_FLAGS=--record` writes the
runs' figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies
the release bars. Run h3 took 88 minutes and run r6 89 minutes.

`make handoff` writes the views of ECO 1's layout for the switch top into
`build/handoff` and those of the 1 GHz grade, from ECO 2's layout, into
`build/handoff_1ghz`, and
runs the pass-through latency and abutment checks on each, the comparison
of release 1.2's abstract with release 1.1's and that of the grade's with
release 1.2's (see the [Integration notes](doc/integration.rst)).
`make picture`, `make picture-eco`, `make picture-grade`,
`make picture-spares` and `make picture-eco2` draw the pictures of the
README and of the run records. Outside CI, `make model` runs
the model checks of the round rules and of the judging pipeline and
`make proofs` the mutant proof. `make cases` regenerates the reference
model's test cases.

`build/` is a working folder and is never committed. It can be a symbolic
link to a cache folder.

## Tools needed

The sign-off is the machine's `signoff` command (version 1.6d), and only its
SIGNOFF PASS counts as signed off. The synthesis, place and route, simulation
and equivalence tools, their versions and the steps that each runs are given
in [Tools](tools/README.rst). The flow also needs OpenROAD and KLayout for
the picture and the GDS merge, Verilator, Python 3 with numpy, `patch` for
the ECO's sources and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. The model check needs Debian's `rumur`.

## Documents

- [Galveston-ARE specification](doc/spec.rst): the floorplan, clocking and budgets
- [Galveston-ARE interface](doc/interface.rst): ports, registers and every outcome visible at them
- [Design review](doc/design_review.rst): the review findings and the runs that cover them
- [Integration notes](doc/integration.rst): what the switch top needs to know
- [Release history](doc/releases.rst): releases 1.0 to 1.4
- [Runs](runs/README.rst): the table of runs and a record of each run that decided something
- [Tools](tools/README.rst): which tool runs each step, and their versions
