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

![Routed are_top of release 1.1 (run g5), 306 x 204 um: the eight ingress SRAMs in two quads with their channels, the output SRAMs at the north of the center column, the pass-through columns at the west and east edges with the hop's repeater columns between them, and the clock trunk on M6 (cyan) and M7 (pink)](doc/images/are_top.png)

**Status: release 1.1 is commit 932be3b, signed off by its release run r3:
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout beside the
project gave "SIGNOFF PASS are_top: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults", with the lock and the record passing and
every own check passing.** Its closing run g5 (commit 633fd29, with
`--record`) built the same layout and also passed. The commits after
932be3b change only documents and records. Release 1.1 meets every limit of the specification and every goal of the
release (cell area, power, placed cells, setup slack), and it has no
global-route overflow. What stays open is listed under "Open items": the
clock transition and skew are within their limits but above release 1.0's
figures, and the review of the release left two thin margins. RTL was
frozen at commit 730bc21 and changed once, for routing (commit 5e11851);
release 1.1 has the same RTL, outline, locked limits and testbench as
release 1.0. The table gives the figures of run g5, whose layout is that of
run g4 byte for byte; the check lines are in `runs/signoff-g5-summary.txt`
and the figures in `runs/signoff.csv`.

| Target | Limit | Release 1.1 (run g5) | Release 1.0 (runs f6, r1) |
|---|---|---|---|
| Core clock at SS, setup slack | 1176.5 ps period, 35 ps uncertainty, aging derates | +54.9 ps func, +773.1 ps shift | +69.4, +765.0 ps |
| Hold slack, FF and SS | 8 ps uncertainty | +7.0 ps FF, +17.9 ps SS (SS with the aging derate) | +7.5, +20.5 ps |
| Core-domain skew | 80 ps | 63.6 ps SS, 44.4 ps FF (own check, with the SRAMs clocked up to 58 ps ahead on purpose); over registers alone 48.8 and 32.8 ps; 44.7 ps (sign-off) | 38.9, 25.3 ps; 35.8 ps |
| Clock transition at every tree pin, every corner and mode | 40 ps | 35.9 ps SS, 27.6 ps FF | 34.5, 29.4 ps |
| Clock trunk on M6 and M7 | 95% | 96.60% core_clk, 98.32% fab_clk | 97.44%, 97.76% |
| SLVT share of cells | 28% | 5.78% | 3.55% |
| Static IR drop per rail | 2% | 1.36% VDD, 1.43% VSS (the block's own; the top's share adds) | 1.40%, 1.47% |
| Throughput, result_cycles x lanes - 64 x result_rows | 0 or less | -232 | -232 |
| Port budgets, uncertainty, derates | as the specification | sdc, constrained and clocks checks PASS; port registers within 30.4 ps of the mean | PASS; 23.6 ps |
| Outline | 1.5:1 at 52% starting utilization | die 306.18 x 204.12 um (62,497 um2), unchanged | same |
| Pass-through latency | exactly 2 cycles | 2 (bench; gate-level check of two abutted copies, also across core resets) | 2 |
| Global route before detailed routing | no overflow | 0; detailed route 0 violations | 0; 0 |
| Data transition | 80 ps | worst 75.0 ps SS (a repair buffer); the hop's worst piece 74.5 ps | met |
| Size | about 50,000 instances, 10 macros | 36,441 cells at synthesis, 58,125 placed | 36,441; 76,208 |
| Mutants caught | 85% overall, 70% control | 30 of 30, 19 of 20 (the survivor is proved equivalent, `make proofs`) | same |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | same |
| DRC, LVS | no class beyond a stock block's | PASS | PASS |

Goals of release 1.1, which take back the repair and hold cells of release
1.0 at their causes (`runs/release-1.1.rst`). The first three and the
setup slack are goals of the sign-off configuration, and the placed cells
are counted by `make cell-report`:

| Goal | Bound | Release 1.0 | Release 1.1 | Met |
|---|---|---|---|---|
| Cell area (`cell_area_um2`) | 8,800 um2 | 10,153 | 8,373.5 | yes |
| Power at the workload (`power_mw`) | 54.0 mW | 58.26 | 52.27 | yes |
| Placed standard cells (own cell report) | 60,000 | 76,208 | 58,125 | yes |
| Setup slack at SS in `func` | +35 ps | +69.4 | +54.9 | yes |
| Global-route overflow | none | 0 | 0 | yes |
| Clock transition as in 1.0 | 34.5 ps | 34.5 | 35.9 | no |
| Clock skew as in 1.0 | 38.9 ps | 38.9 | 63.6 | no |
| Repair cells (buffers and inverters) | | 29,189 | 14,979 | |
| Hold cells | | 9,856 | 3,613 | |

The block is one flat level, so the sign-off timing is the flat timing. The
figures that rest on the SRAM macros are estimates, since the macros have a
typical timing view only and their power is the Liberty's plus a fixed
figure (see the specification's power grid section).

## Release 1.1

Release 1.1 is the block `are_top` at commit 932be3b. It plans the
pass-through hop's repeaters (four inverters a bit), repairs the placed
design on its final places, repairs setup only on failing paths and hold
only where it misses, clocks the SRAMs ahead of their registers, joins the
small register groups under each clock gate and balances the clock trunk
level by level (`runs/release-1.1.rst`, specification). Its views are what
`make handoff` builds (`doc/integration.rst`):

| View | File | Size |
|---|---|---|
| layout | `are_top.gds` | 131 MB |
| abstract | `are_top.lef` | 0.43 MB |
| routed netlist, without fill and taps | `are_top.v` | 9.7 MB |
| parasitics at SS and FF | `are_top_SS.spef`, `are_top_FF.spef` | 79 MB each |
| timing views, func and shift at SS and FF | `are_top_MODE_CORNER.lib` | 7.1 to 7.3 MB each |
| stand-alone constraints by mode and corner | `are_top_MODE_CORNER.sdc` | 0.14 MB each |
| derates by corner | `derate.tcl` | 1.5 kB |
| reports | setup and hold by mode and corner, static drop by rail, trunk layers | |

The two integration checks passed in runs g5 and r3: the pass-through latency of two
abutted copies of the routed netlist is exactly two `core_clk` cycles in
every one of 398 and 396 cycles, across core resets of either copy, and all
576 pass-through pin pairs of the LEF lie on one layer at one height.

A first candidate of release 1.1 (commit 23cf4bb, release run r2) met every
limit but not the area, power and cell goals, and was not signed off
(SIGNOFF FAIL on the open goals); `runs/release-1.1.rst` keeps its record.

## Release 1.0

Release 1.0 is commit a2a3ab9, signed off by its release run r1 (SIGNOFF
PASS, 29 checks with lock and record, `runs/release-1.0.rst`), and its
figures are in the right-hand column above. To rebuild it, check out a2a3ab9
in a clean folder and run `make signoff`; its README gives its views. It has
the RTL and testbench of release 1.1, a larger layout (76,208 placed cells,
10,153 um2, 58.26 mW) and no open item.

## Open items

The list of open items is `tb/pending`, where each row gives its figure and
cause:

- Clock transition (35.9 ps) and skew (63.6 ps with the SRAMs' planned
  lead) are within their limits of 40 and 80 ps but above release 1.0's
  34.5 and 38.9 ps. The SRAMs are clocked ahead on purpose, for their 50 ps
  hold, and over the registers alone the skew is 48.8 ps. The worst clock
  pin is a leaf input behind a group node that the trunk balance slowed,
  since the balance bounds the slew at the pins that it sizes only. Tighter
  gate groups met the transition but not the cell goal (run w7).
- The pass-through hop's worst piece reads 74.5 ps at SS against the 80 ps
  data limit. Its cells and nets are held, so no repair mends a piece that
  drifts over, and sign-off's electrical check is the only guard.
- Hold at FF ends at +7.0 ps, with many endpoints a few ps above zero,
  since the hold repair pads only what misses its 10 ps margin on the
  flow's extraction.
- The mutant that survives (the position-32 guard of the ingress) is proved
  equivalent by `make proofs` (SBY with abc pdr), which the sign-off command
  does not read, so the control figure stays at 95%. The seed-2 draw of the
  first mutant record had three unexplained survivors and was not repeated.
- The IR figure is the block's own drop. The switch top's drop from its
  bumps to the block's M9 straps adds to it within the 2% per rail
  (`doc/integration.rst`).
- The flow's extraction reads long coupled nets faster than sign-off's (a
  hop piece of 101 um by half in run g1), so the flow's slew margins do not
  cover such nets; sign-off's electrical check judges them.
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
through every chain, four-state reset), the whole sign-off (about 25
minutes), the cell report (`make cell-report`, placed cells by class with
the run's power, which fails above 60,000 cells) and then `make handoff`; `SIGNOFF_FLAGS=--record` writes the run's
figures to `runs/signoff.csv`. `make handoff` writes the views for the switch
top into `build/handoff` and runs the pass-through latency and abutment
checks (`doc/integration.rst`), `make model` runs the model checks of the
round rules and of the judging pipeline (outside CI), `make proofs` runs the
mutant proof (outside CI), and `make cases` regenerates the reference
model's test cases.

`build/` is a working folder and is never committed. Point it at a cache
folder if you like (`ln -s /var/cache/galveston/build build`).
