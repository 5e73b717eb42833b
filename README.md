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

![Routed are_top, 306 x 204 um](doc/images/are_top.png)

**Status: not signed off.** The last whole run (the steps of `make signoff`
with `--record` added, at commit 45232c0, run f2) gave SIGNOFF PASS from the sign-off command, but one of the
project's own checks, the share of clock trunk on M6 and M7, misses, so the
block is not signed off. RTL is frozen at commit 730bc21 with the outline
below. What is open is listed under "Open items". Figures are from run f2;
the sign-off summary is in `runs/signoff-f2-summary.txt`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup slack | 1176.5 ps period, 35 ps uncertainty, aging derates | +51.4 ps func, +773.6 ps shift | f2 |
| Hold slack, FF and SS | 8 ps uncertainty, no aging | +7.9 ps FF, +26.9 ps SS | f2 |
| Core-domain skew | 80 ps | 38.0 ps SS, 27.3 ps FF (own check); 35.5 ps (sign-off) | f2 |
| Clock transition at every tree pin | 40 ps | 38.9 ps SS, 32.2 ps FF | f2 |
| Data transition | 80 ps | 71.9 ps worst at SS | f2 |
| Clock trunk on M6 and M7 | 95% | **94.46% core_clk, 91.03% fab_clk** (open) | f2 |
| SLVT share of cells | 28% | 3.5% | f2 |
| Static IR drop per rail | 2% | 1.43% VDD, 1.60% VSS (block level alone) | f2 |
| Throughput, result_cycles x lanes - 64 x result_rows | 0 or less | -232 (32,739 x 8 against 64 x 4,096) | f2 bench |
| Port budgets, uncertainty, derates | as the specification | sdc and constrained checks PASS | f2 |
| Outline | 1.5:1 at 52% starting utilization | die 306.18 x 204.12 um (62,497 um2), 52.0% | f2 |
| Pass-through latency | exactly 2 cycles | 2 (bench, every run) | f2 bench |
| Size | about 50,000 instances, 10 macros | 36,091 cells at synthesis, 76,211 placed after routing (buffers for the 80 ps slew limit and 11,800 hold cells) | f2 |
| Mutants caught | 85% overall, 70% control | 29 of 30, 18 of 20 | f2 |
| Coverage | 90% lines and branches | PASS | f2 |
| DRC, LVS | no class beyond a stock block's | PASS | f2 |

The block is one flat level, so the sign-off timing is the flat timing. The
figures that rest on the SRAM macros are estimates, since the macros have a
typical timing view only and their power is the Liberty's plus a fixed
figure (see the specification's power grid section).

## Open items

- Clock trunk on M6 and M7 (own check `scripts/check_trunk_layers.tcl`):
  94.46% for `core_clk` and 91.03% for `fab_clk` against 95%. The tree
  builder adds buffers below the leaf buffers, so the nets between them
  count as trunk, and their pin access below M6 passes 5%. The denser M8
  grid of f2 took M6 and M7 tracks and lowered both from f1 (95.27% and
  93.79%). The fix is leaf buffers that drive the gates and registers with
  no buffer below them. Listed in `signoff/pending`.
- Global routing ends with about 740 tracks of overflow before detailed
  routing starts, against the team's rule of none. Detailed routing then
  finishes with no violation. The cause is the bank select, which synthesis
  maps into cells that mix macros of both quads and placement puts in the
  center, so read data crosses each inner quad column on M6 at nearly four
  wires a bit. The fix is an explicit first-level select per quad kept in
  the quad channel, which changes the RTL after its freeze and so needs a
  reason of its own and a new run.
- The IR figure is the block's own drop. The switch top's drop from its
  bumps to the block's M9 straps adds to it within the 2% per rail.
- The SRAM macros have a typical timing view only, so the read-cycle slack
  and the power and IR figures that rest on them are estimates.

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
about ten minutes. `make signoff` rebuilds every result from a clean checkout
to GDS, runs the project's own checks (clock transition, skew, trunk layers,
SLVT share, floorplan, scan shift through every chain, four-state reset) and
then the whole sign-off. `make handoff` writes the views for the switch top
into `build/handoff`, `make model` runs the model checks of the round rules
and of the judging pipeline (outside CI), and `make cases` regenerates the
reference model's test cases.

`build/` is a working folder and is never committed. Point it at a cache
folder if you like (`ln -s /var/cache/galveston/build build`).
