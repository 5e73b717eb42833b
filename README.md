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

![Routed are_top of release 1.1, 306 x 204 um: the eight ingress SRAMs in two quads with their channels, the output SRAMs at the north of the center column, the pass-through columns at the west and east edges with the hop's repeater columns between them, and the clock trunk on M6 (cyan) and M7 (pink)](doc/images/are_top.png)

**Status: release 1.1 is commit 23cf4bb. It meets every limit of the
specification but is not signed off, because three of its own goals (cell
area, power, placed cells) are missed and open in `tb/pending`.** Its
release run r2, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout
beside the project, gave "SIGNOFF FAIL are_top (not signed off): 28 passed;
failed: goals", with the lock and the record passing: at a release nothing may
stay open, so the open goals fail there. The closing run g3 (commit e2d9019,
with `--record`) built the same layout and gave "SIGNOFF OPEN are_top (not
signed off): 27 passed; open: goals". The table gives their figures, the
summary lines are in `runs/signoff-g3-summary.txt` and
`runs/signoff-r2-summary.txt`, and the figures in `runs/signoff.csv`. Release
1.0 (commit a2a3ab9) is the last release that the sign-off command signed off
(SIGNOFF PASS, run r1). RTL was frozen at commit 730bc21 and changed once,
for routing (commit 5e11851); release 1.1 has the same RTL, outline, locked
limits and testbench as 1.0. The commits after 23cf4bb change only documents
and records. What stays open is listed under "Open items".

| Target | Limit | Release 1.1 (runs g3, r2) | Release 1.0 (runs f6, r1) |
|---|---|---|---|
| Core clock at SS, setup slack | 1176.5 ps period, 35 ps uncertainty, aging derates | +69.8 ps func, +768.0 ps shift | +69.4, +765.0 ps |
| Hold slack, FF and SS | 8 ps uncertainty | +7.6 ps FF, +22.2 ps SS (SS with the aging derate) | +7.5, +20.5 ps |
| Core-domain skew | 80 ps | 78.1 ps SS, 55.3 ps FF (own check, with the SRAMs clocked up to 70 ps ahead on purpose); over registers alone 51.1 and 36.9 ps; 45.1 ps (sign-off) | 38.9, 25.3 ps; 35.8 ps |
| Clock transition at every tree pin, every corner and mode | 40 ps | 38.4 ps SS, 32.0 ps FF | 34.5, 29.4 ps |
| Clock trunk on M6 and M7 | 95% | 97.90% core_clk, 97.79% fab_clk | 97.44%, 97.76% |
| SLVT share of cells | 28% | 3.92% | 3.55% |
| Static IR drop per rail | 2% | 1.41% VDD, 1.50% VSS (the block's own; the top's share adds) | 1.40%, 1.47% |
| Throughput, result_cycles x lanes - 64 x result_rows | 0 or less | -232 | -232 |
| Port budgets, uncertainty, derates | as the specification | sdc, constrained and clocks checks PASS; port registers within 21.4 ps of the mean | PASS; 23.6 ps |
| Outline | 1.5:1 at 52% starting utilization | die 306.18 x 204.12 um (62,497 um2), unchanged | same |
| Pass-through latency | exactly 2 cycles | 2 (bench; gate-level check of two abutted copies, also across core resets) | 2 |
| Global route before detailed routing | no overflow | 1 track on one cell edge after repair (listed); detailed route 0 violations | 0; 0 |
| Size | about 50,000 instances, 10 macros | 36,441 cells at synthesis, 64,936 placed | 36,441; 76,208 |
| Mutants caught | 85% overall, 70% control | 30 of 30, 19 of 20 (the survivor is proved equivalent, `make proofs`) | same |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | same |
| DRC, LVS | no class beyond a stock block's | PASS | PASS |

Goals of release 1.1, which take back the repair and hold cells of release
1.0 at their causes (`runs/release-1.1.rst`):

| Goal | Bound | Release 1.0 | Release 1.1 | Met |
|---|---|---|---|---|
| Cell area (`cell_area_um2`) | 8,800 um2 | 10,153 | 9,401 | no |
| Power at the workload (`power_mw`) | 54.0 mW | 58.26 | 56.88 | no |
| Placed standard cells (own cell report) | 60,000 | 76,208 | 64,936 | no |
| Setup slack at SS in `func` | +35 ps | +69.4 | +69.8 | yes |
| Repair cells (buffers and inverters) | | 29,189 | 16,595 | |
| Hold cells | | 9,856 | 8,309 | |

The block is one flat level, so the sign-off timing is the flat timing. The
figures that rest on the SRAM macros are estimates, since the macros have a
typical timing view only and their power is the Liberty's plus a fixed
figure (see the specification's power grid section).

## Release 1.1

Release 1.1 is the block `are_top` at commit 23cf4bb. It plans the
pass-through hop's repeaters, repairs the placed design on its final places,
clocks the SRAMs ahead of their registers, groups more registers under each
clock gate copy and repairs hold on the fast corner's derates
(`runs/release-1.1.rst`, specification). Its views are what `make handoff`
builds (`doc/integration.rst`):

| View | File | Size |
|---|---|---|
| layout | `are_top.gds` | 132 MB |
| abstract | `are_top.lef` | 0.43 MB |
| routed netlist, without fill and taps | `are_top.v` | 10.2 MB |
| parasitics at SS and FF | `are_top_SS.spef`, `are_top_FF.spef` | 83 MB each |
| timing views, func and shift at SS and FF | `are_top_MODE_CORNER.lib` | 6.9 to 7.0 MB each |
| stand-alone constraints by mode and corner | `are_top_MODE_CORNER.sdc` | 0.14 MB each |
| derates by corner | `derate.tcl` | 1.5 kB |
| reports | setup and hold by mode and corner, static drop by rail, trunk layers | |

The two integration checks passed in runs g3 and r2: the pass-through latency of two abutted
copies of the routed netlist is exactly two `core_clk` cycles in every one
of 398 and 396 cycles, across core resets of either copy, and all 576
pass-through pin pairs of the LEF lie on one layer at one height.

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

- Cell area 9,401 um2 against 8,800, power 56.88 mW against 54.0, and 64,936
  placed cells against 60,000. Registers and the synthesized logic are two
  thirds of the area and did not change, the SRAMs are 26.6 mW of the power,
  clocking takes about 16 mW and the pass-through hop about 4 mW, mostly its
  wire's switching. Three kinds of attempt are recorded in
  `runs/release-1.1.rst`, failed ones included. With these goals open, the
  sign-off command does not pass a release run.
- One track of global-route overflow after repair, on a cell row of M6 that a
  grid stack leaves with one track; detailed routing ends with 0 violations.
- Clock transition (38.4 ps) and skew (78.1 ps with the SRAMs' planned lead)
  are within their limits of 40 and 80 ps but above release 1.0's 34.5 and
  38.9 ps, with 1.6 and 1.9 ps of margin. The gate groups of 30 registers
  within 40 um set the transition; tighter groups left overflow.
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
the run's power, which fails above 60,000 cells and so fails the target for
now) and then `make handoff`; `SIGNOFF_FLAGS=--record` writes the run's
figures to `runs/signoff.csv`. `make handoff` writes the views for the switch
top into `build/handoff` and runs the pass-through latency and abutment
checks (`doc/integration.rst`), `make model` runs the model checks of the
round rules and of the judging pipeline (outside CI), `make proofs` runs the
mutant proof (outside CI), and `make cases` regenerates the reference
model's test cases.

`build/` is a working folder and is never committed. Point it at a cache
folder if you like (`ln -s /var/cache/galveston/build build`).
