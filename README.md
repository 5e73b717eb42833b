# Galveston-ARE

Galveston-ARE is the barrier-synchronized FP32 allreduce engine of one port
group of the HPC switch. Eight child links deliver rows of 256 bits into
per-child SRAMs, a slot tracker releases a slot when every member child has
delivered all 32 rows, and a combiner adds the rows in ascending child order
through eight FP32 lanes with round to nearest even. The 32 result rows leave
on a 256-bit parent port, one every 8 cycles with a full group. A 576-bit bus
of the port group crosses the block through two register stages. The block is
`are_top`, one flat level on ASAP7, with the core at 850 MHz and an AHB-Lite
register file at 250 MHz, closed for the long-life grade (slow corner at
0.63 V and 100 C with aging derates).

![Routed are_top of release 1.2 (run h1), 306 x 204 um: the eight ingress SRAMs in two quads with their channels, the output SRAMs at the north of the center column, the pass-through columns at the west and east edges with the hop's repeater columns between them, and the clock trunk on M6 (cyan) and M7 (pink)](doc/images/are_top.png)

## Release 1.2

Release 1.2 is release 1.1 (commit 932be3b) with functional ECO 1, which
makes the `ABORTS` and `LATE` counters stop at 0xFFFF until `CLEAR[8]`
instead of wrapping. The ECO is made on release 1.1's routed database: 40
cells are added in free sites, no cell is moved, and the outline, pins,
clock tree and scan chains are release 1.1's.

Release 1.2 is commit 78f18ed. Its release run r4, `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout beside the project, gave
"SIGNOFF PASS are_top: 29 passed" for release 1.1's `signoff/are_top.toml`,
whose layout is the start of the ECO, and "SIGNOFF PASS are_top-eco1: 31
passed" for the ECO's `signoff/are_top_eco1.toml`, with the lock, the record,
the fault of the ECO, every own check and every hand-off check passing. The
figures below are from the closing run h1 (commit 55346c2), which built the
same layouts byte for byte and wrote `runs/signoff.csv`. The check lines are
in `runs/signoff-h1-summary.txt` and `runs/signoff-r4-summary.txt`, and the
record in `runs/eco-1.rst`.

| Target | Limit | Release 1.2 (run h1) |
|---|---|---|
| Core clock at SS, setup slack | 1176.5 ps period, 35 ps uncertainty, aging derates, goal +35 ps in func | +54.9 ps func, +773.1 ps shift |
| Hold slack, FF and SS | 8 ps uncertainty | +7.5 ps FF, +18.4 ps SS (SS with the aging derate) |
| Core-domain skew | 80 ps | 63.6 ps SS, 44.4 ps FF by the own check, with the SRAMs clocked up to 58 ps ahead (48.8 and 32.8 ps over the registers alone), 44.7 ps by sign-off |
| Clock transition at every tree pin, every corner and mode | 40 ps | 35.9 ps SS, 27.6 ps FF |
| Clock trunk on M6 and M7 | 95% | 96.60% core_clk, 98.32% fab_clk |
| SLVT share of cells | 28% | 5.78% |
| Static IR drop per rail | 2% | 1.36% VDD, 1.43% VSS (the block's own, to which the top's share adds) |
| Throughput, result_cycles x lanes - 64 x result_rows | 0 or less | -232 |
| Port budgets, uncertainty, derates | as the specification | sdc, constrained and clocks checks PASS, port registers within 30.4 ps of the mean |
| Outline | 1.5:1 at 52% starting utilization | die 306.18 x 204.12 um (62,497 um2) |
| Pass-through latency | exactly 2 cycles | 2 (bench, and the gate-level check of two abutted copies, also across core resets) |
| Data transition | 80 ps | worst 75.0 ps at SS (a repair buffer), the hop's worst piece 74.5 ps (release 1.1) |
| Size | about 50,000 instances, 10 macros, goal of 60,000 placed cells at most | 36,826 cells at synthesis, 58,165 placed |
| Cell area (`cell_area_um2`) | goal of 8,800 um2 at most | 8,377.1 um2 |
| Power at the workload (`power_mw`) | goal of 54.0 mW at most | 52.27 mW |
| Cells moved by the ECO (`cells_moved`) | 0 | 0 |
| Cells added by the ECO (`cells_added`) | 200 at most | 40 |
| Nets routed again by the ECO (`nets_rerouted`) | 400 at most | 93 (77 touched by the ECO, 16 laid anew by the router) |
| Counters at 0xFFFF | stop until `CLEAR[8]`, also across several events in one cycle | bench run `test=saturate` at RTL and on both netlists, and sign-off's equivalence of the routed netlist with the patched RTL |
| Mutants caught | 85% overall, 70% control | 30 of 30, 19 of 20 (the survivor is proved equivalent, `make proofs`) |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches |
| DRC, LVS | no class beyond a stock block's | PASS |
| Abstract for the switch top | unchanged by the ECO | the same LEF as release 1.1 (`check-lef-unchanged`) |

The block is one flat level, so the sign-off timing is the flat timing. The
figures that rest on the SRAM macros are estimates, since the macros have a
typical timing view only and their power is the Liberty's plus a fixed
figure (see the specification's power grid section). Releases 1.0 and 1.1,
their figures, runs and open items, and how to rebuild each from its commit
are in the [Release history](doc/releases.rst).

## ECO 1

ECO 1 stops the `ABORTS` and `LATE` counters at all ones, also where several
events of one cycle would pass it, until the status is cleared (`CLEAR[8]`).
It is made on the routed database of release 1.1, whose placement, clock
tree, pins, pin order, outline and ports it keeps. The specification's
section "Functional ECO 1" gives the logic and the plan, and the run record
(`runs/eco-1.rst`) shows the new cells in a picture.

- `eco/` holds the patches of the RTL, the bench and the reference model,
  and the ECO's design description (`eco/design.json`), which names the
  patched files. The committed `rtl/`, `tb/` and `model/` stay release 1.1's.
- `make eco-src` copies `rtl/`, `tb/`, `model/` and `tests/cases` to
  `build/eco1/src` and applies the patches there, RTL first. A change to a
  source or a patch makes the whole copy again, so that no patch is applied
  twice.
- `signoff/are_top_eco1.toml` is the ECO's sign-off configuration. It shares
  the limits and settings of release 1.1 (`signoff/are_top.common.toml`),
  goals included, checks what the ECO kept against the base's
  `build/flow/final.def` and adds the ECO's own goals.
- The ECO's layout stage, `flow/eco1.tcl`, runs after the base's final stage
  and starts from the base's routed database. It writes to `build/eco1/flow`.

## Open items

Release 1.2 keeps release 1.1's placement and clock tree, so it starts from
release 1.1's open items. The first three are rows of `tb/pending`, which
gives their causes.

- Clock transition (35.9 ps) and skew (63.6 ps) are within 40 and 80 ps but
  above release 1.0's 34.5 and 38.9 ps. The SRAMs are clocked ahead on
  purpose, for their 50 ps hold.
- The pass-through hop's worst piece reads 74.5 ps at SS against 80 ps
  (release 1.1). Its cells and nets are held, so sign-off's electrical check
  is the only guard. The ECO's route laid 13 hop pieces anew, which moved
  their slew by -4.7 to +4.9 ps on the flow's extraction and left each
  stage's worst piece where it was.
- Hold at FF ends at +7.5 ps, with 358 endpoints under 10 ps (none under
  5 ps), because the hold repair pads only what misses its 10 ps margin.
- The ECO's stage finds the carry into bit 15 by the shape of release 1.1's
  netlist and does not check its polarity itself. Sign-off's equivalence
  checks and the bench's gate-level runs do.
- No bench run meets a `CLEAR[8]` with events in the same cycle. The
  outcome (the clear wins) rests on sign-off's equivalence of the netlist
  with the RTL.
- The surviving mutant is proved equivalent by `make proofs`, which the
  sign-off command does not read, so the control figure stays at 95%.
- The IR figure is the block's own, and the switch top's drop to the
  block's M9 straps adds to it.
- The flow's extraction reads long coupled nets faster than sign-off's, so
  only sign-off's electrical check judges their slew.
- The hand-off timing counts port delays from the clock edge at the port, so
  port paths read a few tens of picoseconds worse there than at sign-off.

## Building and testing

The test command, which CI runs on every landing through `.ci/run`, is

    make ci

It runs the reference model's self-test, the sign-off command's checks of
the design description, the testbench, its coverage and its mutants, the
flow through detailed placement with the equivalence check of the placed
netlist against the RTL, the early sign-off run on the placed design, the
floorplan check and the own checks that fit the placed design, then the
patched model's tests and the ECO configuration's lock, design, bench,
coverage and mutants on the patched copy. It takes about five minutes.

`make signoff` rebuilds release 1.1 from a clean checkout to GDS (about two
minutes at 8 threads) and runs its own checks (clock transition, skew, trunk
layers, SLVT share, floorplan, scan shift through every chain, four-state
reset), its whole sign-off (about 20 minutes) and the cell report
(`make cell-report`, which fails above 60,000 placed cells). It then builds
ECO 1 (the patched copy, its synthesis as the reference of the equivalence
check, and its layout stage), runs the same own checks on the ECO's layout,
the ECO's whole sign-off and its cell report, and last `make handoff`. Every
step runs even when one misses, and a miss fails the target.
`SIGNOFF_FLAGS=--record` writes the runs' figures to `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars.

`make handoff` writes the views of the ECO's layout for the switch top into
`build/handoff` and runs the pass-through latency and abutment checks and
the comparison of the abstract with release 1.1's (see the
[Integration notes](doc/integration.rst)). `make picture` and
`make picture-eco` draw the two pictures above. Outside CI, `make model`
runs the model checks of the round rules and of the judging pipeline and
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
- [Release history](doc/releases.rst): releases 1.0 and 1.1
- [Runs](runs/README.rst): the table of runs and a record of each run that decided something
- [Tools](tools/README.rst): which tool runs each step, and their versions
