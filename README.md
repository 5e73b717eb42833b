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

![Routed are_top, 306 x 204 um: the eight ingress SRAMs in two quads with their channels, the output SRAMs at the north of the center column, the pass-through columns at the west and east edges, and the clock trunk on M6 (cyan) and M7 (pink)](doc/images/are_top.png)

**Status: signed off. Release 1.0 is commit a2a3ab9.** Its release run r1,
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit,
gave SIGNOFF PASS from the sign-off command (29 checks passed, lock and
record among them), and every own check of the project and both integration
checks of the hand-off views passed. The closing run f6 (commit 040b1ff,
with `--record`) built the same layout and gave the same figures, which the
table below gives; `signoff/pending` is empty. The summary lines are in
`runs/signoff-r1-summary.txt` and `runs/signoff-f6-summary.txt`, the figures
in `runs/signoff.csv`. The commits after a2a3ab9 change only documents and
records. RTL was frozen at commit 730bc21; one change followed for routing,
the per-quad bank select (commit 5e11851), with its reason in
`runs/closure-first.rst`. What stays open is listed under "Open items".

| Target | Limit | Measured (runs f6 and r1) |
|---|---|---|
| Core clock at SS, setup slack | 1176.5 ps period, 35 ps uncertainty, aging derates | +69.4 ps func, +765.0 ps shift |
| Hold slack, FF and SS | 8 ps uncertainty | +7.5 ps FF, +20.5 ps SS (SS carries the aging derate as added pessimism) |
| Core-domain skew | 80 ps | 38.9 ps SS, 25.3 ps FF (own check); 35.8 ps (sign-off) |
| Clock transition at every tree pin, every corner and mode | 40 ps | 34.5 ps SS, 29.4 ps FF |
| Clock trunk on M6 and M7 | 95% | 97.44% core_clk (6,218 um), 97.76% fab_clk (276 um) |
| SLVT share of cells | 28% | 3.55% |
| Static IR drop per rail | 2% | 1.40% VDD, 1.47% VSS (the block's own; the top's share adds) |
| Throughput, result_cycles x lanes - 64 x result_rows | 0 or less | -232 (32,739 x 8 against 64 x 4,096) |
| Port budgets, uncertainty, derates | as the specification | sdc, constrained and clocks checks PASS; port registers within 23.6 ps of the mean |
| Outline | 1.5:1 at 52% starting utilization | die 306.18 x 204.12 um (62,497 um2), 52.0% at freeze, 59.4% routed |
| Pass-through latency | exactly 2 cycles | 2 (bench, every run; gate-level check of two abutted copies, also across core resets) |
| Global route before detailed routing | no overflow | 0 tracks before and after repair; detailed route 0 violations |
| Size | about 50,000 instances, 10 macros | 36,441 cells at synthesis, 76,208 placed (9,856 hold cells, 29,844 repair buffers, 1,320 port buffers) |
| Mutants caught | 85% overall, 70% control | 30 of 30, 19 of 20 (the survivor is proved equivalent, `make proofs`) |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches |
| DRC, LVS | no class beyond a stock block's | PASS |

The block is one flat level, so the sign-off timing is the flat timing. The
figures that rest on the SRAM macros are estimates, since the macros have a
typical timing view only and their power is the Liberty's plus a fixed
figure (see the specification's power grid section).

## Release 1.0

Release 1.0 is the block `are_top` at commit a2a3ab9, signed off in `func`
and `shift` at SS and FF with the aging derates and transition limits. It
consists of the RTL, testbench and constraints of that commit and the views
that `make handoff` builds from it (`doc/integration.rst`):

| View | File | Size |
|---|---|---|
| layout | `are_top.gds` | 135 MB |
| abstract | `are_top.lef` | 0.43 MB |
| routed netlist, without fill and taps | `are_top.v` | 11.0 MB |
| parasitics at SS and FF | `are_top_SS.spef`, `are_top_FF.spef` | 89 MB each |
| timing views, func and shift at SS and FF | `are_top_MODE_CORNER.lib` | 6.8 MB each |
| stand-alone constraints by mode and corner | `are_top_MODE_CORNER.sdc` | 0.14 MB each |
| derates by corner | `derate.tcl` | 1.5 kB |
| reports | setup and hold by mode and corner, static drop by rail, trunk layers | |

The two integration checks passed in r1: the pass-through latency of two
abutted copies of the routed netlist is exactly two `core_clk` cycles in
every one of 398 and 396 cycles, across core resets of either copy, and all
576 pass-through pin pairs of the LEF lie on one layer at one height. What
release 1.0 leaves open is listed below; none of it is a limit of the
specification that the block misses.

## Open items

- Repair buffers: 29,844 of the 76,208 placed cells are the timing-driven
  placer's and the repairs' buffers, about 6,300 of them on the pass-through
  bus's middle hop, which the estimate before routing prices as the kit's
  average wire. Three attempts to take them out were made and taken back
  (`runs/closure-first.rst`); the count is what it was in run f2.
- Hold cells: 9,856, a sixth fewer than in run f2. Port inputs (4,041) need
  the derate spread at a 313 ps insertion, and the aging derate that the SS
  hold check carries as added pessimism accounts for about 2,200 cells
  (specification, timing budget). Macro inputs (3,883) meet the SRAM's 50 ps
  hold. Scan shift paths (1,337) sit where a chain passes from one clock gate
  to another.
- The mutant that survives (the position-32 guard of the ingress) is proved
  equivalent by `make proofs` (SBY with abc pdr), which the sign-off command
  does not read, so the control figure stays at 95%. The seed-2 draw of the
  first mutant record had three unexplained survivors and was not repeated.
- The IR figure is the block's own drop. The switch top's drop from its
  bumps to the block's M9 straps adds to it within the 2% per rail
  (`doc/integration.rst`).
- The hand-off timing counts port delays from the clock edge at the port, so
  port paths read a few tens of picoseconds worse there than at sign-off.
  The shift-mode timing views come out nearly the same as the func views.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and every outcome visible at them
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/integration.rst`: what the switch top needs to know
- `runs/README.rst`: the table of runs and a record of each run that decided something
- `tools/README.rst`: which tool runs each step, and their versions

## Tools needed

The sign-off is the machine's `signoff` command (version 1.6d); only its
SIGNOFF PASS counts as signed off. The flow needs the synthesis, place and
route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD
and KLayout for the picture and the GDS merge, Verilator, Python 3 with
numpy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
The model check needs Debian's `rumur`.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the reference model's self-test, the sign-off command's checks of
the design description, the testbench, its coverage and its mutants, the
flow through detailed placement with the equivalence check of the placed
netlist against the RTL, the early sign-off run on the placed design, the
floorplan check and the own checks that fit the placed design. It takes
about five minutes. `make signoff` rebuilds every result from a clean checkout
to GDS (about five minutes at 8 threads), runs the project's own checks
(clock transition, skew, trunk layers, SLVT share, floorplan, scan shift
through every chain, four-state reset), the whole sign-off (about 30
minutes) and then `make handoff`; `SIGNOFF_FLAGS=--record` writes the run's
figures to `runs/signoff.csv`. `make handoff` writes the views for the switch
top into `build/handoff` and runs the pass-through latency and abutment
checks (`doc/integration.rst`), `make model` runs the model checks of the
round rules and of the judging pipeline (outside CI), `make proofs` runs the
mutant proof (outside CI), and `make cases` regenerates the reference
model's test cases.

`build/` is a working folder and is never committed. Point it at a cache
folder if you like (`ln -s /var/cache/galveston/build build`).
