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
aging derates) in two speed grades of its core clock, 850 MHz and 1 GHz,
and in two derivatives at 850 MHz, one whose ingress buffers are 256x128
SRAMs and one in a narrower outline.

![Routed are_top of release 1.2 (run h2's layout, which every later run built again byte for byte), 306 x 204 um: the eight ingress SRAMs in two quads, the output SRAMs at the north of the center column, the pass-through columns at the west and east edges, and the clock trunk on M6 (cyan) and M7 (pink)](doc/images/are_top_small.png)

Release 1.7 (commit 477d58d) is signed off: its release run r9 gave SIGNOFF
PASS in all six configurations (29, 31, 29, 31, 30 and 30 checks passed) and
built release 1.6's six layouts byte for byte. It changed documents and the
way the settings are written, and no layout (`runs/signoff-r9-summary.txt`).
The configurations, with their files and pictures, are described in
[Configurations](doc/configurations.rst), and every release with its runs,
commits and checksums in the [Release history](doc/releases.rst).

## Targets and results

| Target | Limit | 850 MHz, release 1.2 (run h4) | 1 GHz grade with ECO 2 (run h4) | Derivative with 256x128 SRAMs (run h4) | Derivative in the narrower outline (run h5) |
|---|---|---|---|---|---|
| Core clock at SS, setup slack | 35 ps uncertainty, aging derates; 1176.5 ps with a goal of +35 ps, or 1.0 ns with a goal of 0 | +54.9 ps func, +773.1 ps shift | +16.9 ps func, +785.1 ps shift | +62.6 ps func, +764.0 ps shift | +53.0 ps func, +779.7 ps shift |
| Hold slack, FF and SS | 8 ps uncertainty; the grade's and the derivatives' goal 0 | +7.5 ps FF, +18.4 ps SS (SS with the aging derate) | +7.9 ps FF, +16.6 ps SS (SS with the aging derate) | +3.5 ps FF, +18.8 ps SS (SS with the aging derate) | +7.5 ps FF, +22.2 ps SS (SS with the aging derate) |
| FF hold endpoints under 5 ps | reported (own check, own extraction) | 0 (170 under 10 ps) | 0 (0 under 10 ps) | 0 (11 under 10 ps); the own check reads +7.9 ps at FF | 0 (0 under 10 ps); the own check reads +10.1 ps at FF |
| Core-domain skew | 80 ps | 63.6 ps SS, 44.4 ps FF by the own check (48.8 and 32.8 ps over the registers alone), 44.7 ps by sign-off | 62.9 ps SS, 39.4 ps FF by the own check, 39.5 ps by sign-off | 67.5 ps SS, 42.0 ps FF by the own check, 32.8 ps by sign-off | 54.0 ps SS, 39.5 ps FF by the own check, 31.4 ps by sign-off |
| Clock transition at every tree pin, every corner and mode | 40 ps | 35.9 ps SS, 27.6 ps FF | 37.0 ps SS, 29.5 ps FF | 39.0 ps SS, 28.7 ps FF | 37.3 ps SS, 29.0 ps FF |
| Clock trunk on M6 and M7 | 95% | 96.60% core_clk, 98.32% fab_clk | 97.41% core_clk, 99.05% fab_clk | 97.46% core_clk, 98.43% fab_clk | 96.95% core_clk, 98.47% fab_clk |
| SLVT share of cells | 28% | 5.78% | 4.86% | 3.98% | 4.74% |
| Static IR drop per rail | 2% | 1.36% VDD, 1.43% VSS (the block's own, to which the top's share adds) | 1.59% VDD, 1.69% VSS | 1.48% VDD, 1.50% VSS, each half at 1.5 mW | 1.41% VDD, 1.58% VSS |
| Throughput, result_cycles x lanes - 64 x result_rows | 0 or less | -232 | -232 | -232 | -232 |
| Port budgets, uncertainty, derates | as the specification | sdc, constrained and clocks checks PASS | sdc, constrained and clocks checks PASS | sdc, constrained and clocks checks PASS | sdc, constrained and clocks checks PASS |
| Outline and pins | 306.18 x 204.12 um (62,497 um2), pins fixed; the narrow derivative at most 56,247.7 um2 at the same height | release 1.1's | the same outline, pins and M9 straps (`check-lef-outline`: 0 lines outside the obstructions) | the same outline, pins and M9 straps; the abstract is release 1.2's byte for byte | 275.508 x 204.12 um (56,236.7 um2); release 1.2's pass-through pins and M9 strap pattern, the other pins along the shorter edges |
| Pass-through latency | exactly 2 cycles | 2 (bench, and the gate-level check of two abutted copies) | 2 (the same checks on ECO 2's netlist) | 2 (bench, and the gate-level check of two abutted copies) | 2 (bench, and the gate-level check of two abutted copies); abuts release 1.2 in a row |
| Data transition | 80 ps | worst 75.0 ps at SS | worst 72.3 ps at SS, a pass-through hop repeater | worst 71.8 ps at SS, a pass-through hop repeater | worst 73.4 ps at SS, a repair buffer |
| Placed standard cells (own cell report) | 60,000 at 850 MHz, 66,000 for the grade, 61,500 for the derivatives | 58,165 | 62,154, spares and ties included | 61,412, spares and ties included | 60,901, spares and ties included |
| Cell area (`cell_area_um2`) | 8,800 um2 at 850 MHz, 9,600 um2 for the grade, 8,900 um2 for the derivatives | 8,377.1 um2 | 8,907.7 um2, spares and ties included | 8,839.2 um2, spares and ties included | 8,650.7 um2, spares and ties included |
| Power at the workload (`power_mw`) | 54.0 mW at 850 MHz and for the derivatives, 63.5 mW for the grade | 52.27 mW | 62.62 mW | 53.67 mW (54.05 mW with release 1.1's macro addition, see the open items) | 52.11 mW, with release 1.1's macro addition |
| Spare cells (own spare check) | every kind within 25 um of every register | none | 1,095 gates and 146 tie cells in 73 clusters (138.4 um2, 2.0% of the placed cells), every kind within 22.4 um, 1,093 gates free after ECO 2 | 1,230 gates and 164 tie cells in 82 clusters (155.4 um2, 2.3% of the placed cells), every kind within 22.8 um | 1,155 gates and 154 tie cells in 77 clusters (145.95 um2, 2.15% of the placed cells), every kind within 22.1 um |
| ECO changes (`cells_added`, `cells_removed`, `cells_moved`, `cells_resized`, `nets_rerouted`) | ECO 2: 0, 0, 0, 0 and 150 | ECO 1: 40 added, 0 moved, 93 nets (run h1) | 0, 0, 0, 0 and 6 nets, on M1 to M4 and V1 to V3 only | - | - |
| Wire length | reported | 726,442 um | 739,999 um | 743,452 um | 722,404 um |
| Mutants caught | 85% overall, 70% control | 30 of 30, 19 of 20 (the survivor is proved equivalent, `make proofs`) | 30 of 30, 19 of 20 (the same survivor) | 30 of 30, 19 of 20 (the same survivor) | 30 of 30, 19 of 20 (ECO 1's configuration's, on the same sources) |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | 100% lines, 99.5% branches | 100% lines, 99.5% branches | 100% lines, 99.5% branches (ECO 1's configuration's) |
| DRC, LVS, routing | no class beyond a stock block's, no overflow | PASS | PASS | PASS | PASS |

The first three columns are run h4's (commit e5ddc5f), the last run h5's
(commit d3e8250); runs h5, r8 and r9 built those layouts byte for byte, and no
later commit changed one. The block is one flat level; the figures that rest
on the SRAM macros are estimates (a typical timing view only, and power as
the Liberty's plus a fixed figure per kind, the specification's section
"Power grid").

## Building and checking

The test command, which CI runs on every landing through `.ci/run`, is

    make ci

It took 10 minutes (600 s) at commit 477d58d. `make signoff` rebuilds all
six configurations from a clean checkout to GDS with their own checks,
sign-off runs, cell reports and hand-off views (run r9: 130 minutes);
`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, `--release` applies the
release bars. [Configurations](doc/configurations.rst) says what each runs.

| Configuration | Layout | Placement only | Landing checks | Hand-off views |
|---|---|---|---|---|
| Release 1.1 at 850 MHz | `make flow-layout` | `make flow` | `make flow-ci checks-ci` | - |
| Release 1.2 (ECO 1) | `make eco-layout` | - | `make eco-signoff-ci` | `make handoff-release` |
| 1 GHz grade | `make grade-layout` | `make grade-place` | `make grade-ci` | - |
| ECO 2 on the grade | `make eco2-layout` | - | `make eco2-signoff-ci` | `make grade-handoff` |
| 256x128 SRAMs | `make sram128-layout` | `make sram128-place` | `make sram128-ci` | `make sram128-handoff` |
| Narrower outline | `make narrow-layout` | `make narrow-place` | `make narrow-ci` | `make narrow-handoff` |

`make handoff` writes all the views, `make picture` this README's picture
(`make picture-*` the others). Outside CI, `make model` runs the model
checks (with Debian's `rumur`), `make proofs` the mutant proof and `make
cases` the model's test cases. `build/` is never committed and may be a link.

## Closed and open

Closed: every target of the table in all six configurations, with SIGNOFF
PASS and every own and hand-off check passing. Open, with the record that
gives each cause:

- Narrow: 60,901 placed cells leave 599 under the cap; seven of ten macro
  gates did not climb the trunk within the balance's 30 ps, so 1,295 hold
  cells pad the macros' inputs (release 1.2: 917; `runs/narrow.rst`).
- Narrow: aspect 1.35 and a start at 58.03% depart from the outline rule,
  forced by the slot (design review row W1); its bench, coverage and
  mutants are ECO 1's configuration's, run again in its sign-off only.
- 256x128: power 53.67 mW with each half at 1.5 mW, 54.05 mW (over 54.0)
  with release 1.1's macro addition (design review row D3).
- 256x128: worst clock pin 39.0 of 40 ps, 61,412 placed cells of 61,500,
  and 994 hold cells on the halves' write data (release 1.2: 55), a count
  that moves with small changes of placement (runs d7, d8, `runs/sram128.rst`).
- 256x128: FF hold +3.5 ps at sign-off (+7.9 ps on the own check, which
  counts the endpoints under 5 ps); the split first select level was not
  timed as a class of its own (`runs/sram128.rst`).
- 1 GHz grade: `child_flit_valid` into the input clock gates has +16.9 ps,
  and its fix needs new registers, which metal cannot add; the worst clock
  pin reads 37.0 of 40 ps (run t7); each register pin behind an input port
  has a hold pad, as the flow reads port hold 10 ps optimistic
  (`runs/grade-1ghz.rst`).
- Spares: the reach is measured from their outputs (an x1 source reaches an
  INV, NAND2, NOR2 or NOR3 spare only about 10 um away, the specification's
  section "Reach"), and the own check counts flip-flops, not clock gates.
- ECO 2: `timeout_one` runs in place of the second random seed (12-run
  cap), and its configuration lists the layers that keep their masks (V4 to
  M9), as sign-off's frozen check holds those it lists (`runs/eco-2.rst`).
- Release 1.2's items: clock transition and skew above release 1.0's, the
  hop's worst piece at 74.5 ps of 80 (grade 72.3), FF hold a few ps above
  zero, ECO 1's stage not checking the carry's polarity, no bench run of
  `CLEAR[8]` with events in the same cycle, and the mutant survivor proved
  by `make proofs` only (release history, releases 1.1 and 1.2).
- The IR figures are the block's own, the top's drop adds to them, and the
  hand-off timing reads port paths some tens of ps worse than sign-off
  (integration notes, "Power and supply", "Stand-alone constraints"); the
  macros count 2.95 to 2.96 mW at 850 MHz, under the additions' 3.0 mW
  (the specification's section "Power grid").

## Tools needed

The sign-off is the machine's `signoff` command (version 1.6d); only its
SIGNOFF PASS counts as signed off. The synthesis, place and route,
simulation and equivalence tools, their versions and steps are in
[tools/](tools/README.rst). The flow also needs OpenROAD and KLayout (pictures,
GDS merge), Verilator, Python 3 with numpy, `patch` and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Documents

The [specification](doc/spec.rst) (floorplan, clocking, budgets), the
[interface](doc/interface.rst) (ports, registers, outcomes), the
[configurations](doc/configurations.rst), the [design review](doc/design_review.rst),
the [integration notes](doc/integration.rst), the [release history](doc/releases.rst)
and the [runs](runs/README.rst), a table of runs with a record of each that decided something.
