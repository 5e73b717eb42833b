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

![Routed are_top-base2 of release 1.11 (run y4's layout, which the release run r12 built again byte for byte), 306 x 204 um: the eight ingress SRAMs in two quads, the output SRAMs at the north of the center column, the pass-through columns at the west and east edges, and the clock trunk on M6 (cyan) and M7 (pink)](doc/images/are_top_small.png)

Release 1.11 (commit b458dd2) keeps the 850 MHz block's clock transition
within 40 ps at SS as sign-off's extraction prices the wires, with the
vias' resistance (`runs/clock-slew.rst`). The own checks of every layout
read parasitics that OpenROAD extracts with the kit's via resistance, the
same as sign-off's, and a stage after the ECO round of the 850 MHz block
routes each clock net that reaches a pin over the limit again on
double-width, double-spaced M6 and M7: in this layout one net, and the
block's worst clock pin reads 39.2 ps at SS. No cell changed or moved, so
the netlist, the abstract and the other four layouts are release 1.10's.
Its release run r12, `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout at b458dd2, gave SIGNOFF PASS for release 1.1 and all four
delivered configurations (`runs/signoff-r12-summary.txt`).
Release 1.10 (commit 029498a) mends two more faults that every delivered
configuration shares, and changes no netlist (`runs/rejoin.rst`). A clear
reaches the core in a cycle that no port shows, and a round that another
member opened meanwhile expected the cleared child or not by that cycle, so
two rounds could be summed: the specification and the interface now give
one rule for a cleared child and its software (in each slot where the child
is lost no round opens from the write of `CLEAR` until 100 core cycles after
it, and then all members start the slot's next round at row 0), under which
the engine, unchanged, sums no two rounds. The crossings' assertions fired
at a fabric reset with a fabric clock faster than the core clock: they are
now off while either side is in the fabric reset, and a fabric reset must
last at least 4 cycles of each clock, so that the two sides' resets overlap
at every ratio. The bench has a test of each (`clear_rejoin`,
`fabric_reset_fast`). Synthesis gives release 1.9's netlists byte for byte,
so every layout and figure is release 1.9's, and the release run r11, `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout at 029498a, built
every DEF byte for byte as release 1.9 and gave SIGNOFF PASS for release 1.1
and all four delivered configurations, with the lock, the record, the
planted faults (the new one among them) and every own and hand-off check
passing (`runs/signoff-r11-summary.txt`).
Release 1.9 (commit 839a895) laid out the 256x128 derivative again so that
it meets its goals (`runs/mend.rst`), with SIGNOFF PASS in its closing run
b3 and in the release run r10.
Release 1.8 (commit a6fddea) mended three faults of the sources that every
delivered configuration shares: a held row that a change of the mask or a
clear let into the open round, a `CLEAR` that put the engine out of step
with a child whose place it knew, and the crossings' handshakes after a
reset of one side. The mend adds registers, so the four delivered
configurations were laid out anew: the 850 MHz block (`are_top-base2`), the
1 GHz grade with ECO 2's change in its base, and the two derivatives; its
closing run b2 signed off all but the 256x128 derivative
(`runs/signoff-b2-summary.txt`). The
configurations, with their files and pictures, are described in
[Configurations](doc/configurations.rst), and every release with its runs,
commits and checksums in the [Release history](doc/releases.rst).

## Targets and results

| Target | Limit | 850 MHz block (run b2) | 1 GHz grade (run b2) | Derivative with 256x128 SRAMs (run b3) | Derivative in the narrower outline (run b2) |
|---|---|---|---|---|---|
| Core clock at SS, setup slack | 35 ps uncertainty, aging derates; 1176.5 ps with a goal of +35 ps, or 1.0 ns with a goal of 0 | +52.0 ps func, +769.8 ps shift | +2.6 ps func, +751.7 ps shift | +56.9 ps func, +758.1 ps shift | +53.2 ps func, +736.7 ps shift |
| Hold slack, FF and SS | 8 ps uncertainty; goal 0 | +6.1 ps FF, +9.3 ps SS (SS with the aging derate) | +7.4 ps FF, +19.9 ps SS (SS with the aging derate) | +6.6 ps FF, +18.5 ps SS (SS with the aging derate) | +5.9 ps FF, +14.0 ps SS (SS with the aging derate) |
| FF hold endpoints under 5 ps | reported (own check, on parasitics priced as sign-off's) | 3 (290 under 10 ps); the own check reads +4.6 ps at FF | 0 (51 under 10 ps); the own check reads +7.4 ps at FF | 0 (84 under 10 ps); the own check reads +8.2 ps at FF | 4 (445 under 10 ps); the own check reads +4.0 ps at FF |
| Core-domain skew | 80 ps | 58.5 ps SS, 41.8 ps FF by the own check, 37.6 ps by sign-off | 64.5 ps SS, 38.5 ps FF by the own check, 40.8 ps by sign-off | 63.0 ps SS, 37.4 ps FF by the own check, 41.9 ps by sign-off | 54.1 ps SS, 36.0 ps FF by the own check, 33.0 ps by sign-off |
| Clock transition at every tree pin, every corner and mode (own check, on parasitics priced as sign-off's) | 40 ps | 39.2 ps SS, 30.5 ps FF | 36.4 ps SS, 28.2 ps FF | 37.9 ps SS, 31.0 ps FF | 37.2 ps SS, 25.1 ps FF |
| Clock trunk on M6 and M7 | 95% | 97.63% core_clk, 99.01% fab_clk | 97.39% core_clk, 98.95% fab_clk | 96.61% core_clk, 98.09% fab_clk | 97.47% core_clk, 99.33% fab_clk |
| SLVT share of cells | 28% | 5.55% | 4.08% | 5.51% | 4.95% |
| Static IR drop per rail | 2% | 1.32% VDD, 1.35% VSS (the block's own, to which the top's share adds) | 1.61% VDD, 1.64% VSS | 1.34% VDD, 1.41% VSS, each half at 1.5 mW | 1.33% VDD, 1.38% VSS |
| Throughput, result_cycles x lanes - 64 x result_rows | 0 or less | -232 | -232 | -232 | -232 |
| Port budgets, uncertainty, derates | as the specification | sdc, constrained and clocks checks PASS | sdc, constrained and clocks checks PASS | sdc, constrained and clocks checks PASS | sdc, constrained and clocks checks PASS |
| Outline and pins | 306.18 x 204.12 um (62,497 um2), pins fixed; the narrow derivative at most 56,247.7 um2 at the same height | release 1.1's outline, pins and M9 straps (`check-lef-base`: 0 lines outside the obstructions) | the same (`check-lef-outline` against the 850 MHz block: 0 lines outside the obstructions) | the same (`check-lef-outline`) | 275.508 x 204.12 um (56,236.7 um2); the 850 MHz block's pass-through pins and M9 strap pattern, the other pins along the shorter edges |
| Pass-through latency | exactly 2 cycles | 2 (bench, and the gate-level check of two abutted copies) | 2 (bench, and the gate-level check of two abutted copies) | 2 (bench, and the gate-level check of two abutted copies) | 2 (bench, and the gate-level check of two abutted copies); abuts the 850 MHz block in a row |
| Data transition | 80 ps | worst 73.8 ps at SS, a pass-through hop repeater | worst 78.2 ps at SS, a pass-through hop repeater | worst 75.8 ps at SS, a repair buffer | worst 75.2 ps at SS, a repair buffer |
| Placed standard cells (own cell report) | 60,000 at 850 MHz, 66,000 for the grade, 61,500 for the derivatives | 59,744 | 63,203, spares and ties included | 61,186, spares and ties included | 60,239, spares and ties included |
| Cell area (`cell_area_um2`) | 8,800 um2 at 850 MHz, 9,600 um2 for the grade, 8,900 um2 for the derivatives | 8,488.6 um2 | 8,996.7 um2, spares and ties included | 8,710.1 um2, spares and ties included | 8,647.0 um2, spares and ties included |
| Power at the workload (`power_mw`) | 54.0 mW at 850 MHz and for the derivatives, 63.5 mW for the grade | 52.54 mW | 63.04 mW | 53.69 mW, each half at 1.5 mW | 52.88 mW, with release 1.1's macro addition |
| Spare cells (own spare check) | every kind within 25 um of every register | none | 1,095 spare gates and their tie cells, every kind within 22.2 um | 1,305 spare gates and their tie cells, every kind within 21.3 um | 1,155 spare gates and their tie cells, every kind within 22.8 um |
| Wire length | reported | 730,163 um | 737,779 um | 748,729 um | 725,155 um |
| Mutants caught | 85% overall, 70% control | 30 of 30, 19 of 20 (CI run ci3; the survivor is proved equivalent, `make proofs`) | 30 of 30, 19 of 20 (CI run ci3; the survivor is proved equivalent, `make proofs`) | 30 of 30, 19 of 20 (run b3; the survivor is proved equivalent, `make proofs`) | the 850 MHz block's, on the same sources |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | 100% lines, 99.5% branches | 100% lines, 99.5% branches | 100% lines, 99.5% branches (the 850 MHz block's) |
| DRC, LVS, routing | no class beyond a stock block's, no overflow | PASS | PASS | PASS | PASS |

The sign-off figures of the 850 MHz block are run y4's (`make
base2-signoff SIGNOFF_FLAGS=--record` in the working tree with b458dd2's
files but for comments); those of the grade and the narrow derivative are run b2's (commit
c14e981, a clean checkout) and those of the 256x128 derivative run b3's
(commit 7b19b35, a clean checkout), whose layouts the release runs r10, r11
and r12 built again byte for byte. The own checks' clock transition, skew
and FF hold figures are runs y4's and y5's, on the parasitics that price the
vias. The mutants of the other three come from CI's run at commit a6fddea
with the two tests that answered run b2's survivors; the derivative's
hand-off checks (outline, pass-through latency) are run r10's. The release
run r12 (commit b458dd2, release 1.11) built run y4's layout of the 850 MHz
block byte for byte, and its record check found every recorded figure as
these runs wrote it. The block is one flat level; the figures
that rest on the SRAM macros are estimates (a typical timing view only, and
power as the Liberty's plus a fixed figure per kind, the specification's
section "Power grid").

## Building and checking

The test command, which CI runs on every landing through `.ci/run`, is

    make ci

It took 11 minutes (642 s) at commit 28c6206, alone (run ci8), and 12 minutes (748 s) at b458dd2 with the release run r12 beside it (run ci7). `make signoff` rebuilds all five configurations from a
clean checkout to GDS with their own checks, sign-off runs, cell reports and
hand-off views (run r12: 119 minutes on this machine, with CI's run beside it for 12 of them; run r11: 184 minutes on an earlier machine); `SIGNOFF_FLAGS=--record` writes
`runs/signoff.csv`, `--release` applies the release bars.
[Configurations](doc/configurations.rst) says what each runs.

| Configuration | Layout | Placement only | Landing checks | Hand-off views |
|---|---|---|---|---|
| Release 1.1 at 850 MHz | `make flow-layout` | `make flow` | `make flow-ci checks-ci` | - |
| 850 MHz block (`are_top-base2`) | `make base2-layout` | `make base2-place` | `make base2-ci` | `make handoff-release` |
| 1 GHz grade | `make grade-layout` | `make grade-place` | `make grade-ci` | `make grade-handoff` |
| 256x128 SRAMs | `make sram128-layout` | `make sram128-place` | `make sram128-ci` | `make sram128-handoff` |
| Narrower outline | `make narrow-layout` | `make narrow-place` | `make narrow-ci` | `make narrow-handoff` |

`make handoff` writes all the views, `make picture` this README's picture
(`make picture-*` the others). Outside CI, `make model` runs the model
checks (with Debian's `rumur`), `make proofs` the mutant proof and `make
cases` the model's test cases. `build/` is never committed and may be a link.
ECO 1's and ECO 2's layout stages, which built releases 1.2 to 1.7, run at
commit 477d58d and are no longer built.

## Closed and open

Closed: the mend of the three faults, with a test of the bench for each
input that showed one, in every delivered configuration; the second mend
(release 1.10), with one rule for a cleared child in the specification and
the interface and its test `clear_rejoin` in place of the two inputs that
the rule forbids, and the crossings' checks at a fabric reset with the test
`fabric_reset_fast`, which fails on release 1.9's RTL; the 850 MHz
block's clock transition at SS in `func` and `shift` (release 1.11):
`core_clk_repeater_2_1_1/A` reads 30.9 ps and the block's worst pin
39.2 ps, against 40; every target of the table in all four delivered configurations, with SIGNOFF PASS and every own
and hand-off check passing (the 256x128 derivative from release 1.9 on).
Open, with the record that gives each cause:

- Sign-off here judges clock transition only at TT and at register clock
  pins (its `clocks` check), and its `electrical` check only against the
  data limit of 80 ps, so the limit of 40 ps at SS and FF and at every pin
  of the trees rests on the own check `clock_slew_ps`, whose parasitics
  equal sign-off's extraction (`runs/clock-slew.rst`).
- The router's extraction leaves the vias' resistance out. The own checks
  no longer use it, but the ECO round of every layout still judges on it
  (its slew margin of 12% covers data nets), and the hand-off SPEF files
  are that extraction, so a switch top that times the block with them
  reads some clock slews low: on the 850 MHz block's SPEF for SS the worst
  clock pin reads 38.0 ps where sign-off's extraction reads 39.2 ps, and
  before the mend the pin that it rerouted read 32.8 ps there against
  42.6 ps (run y8; `tools/README.rst`, `runs/clock-slew.rst`).
- 850 MHz block after the mend: its worst clock pin reads 39.2 of 40 ps at
  SS (a leaf net that the stage leaves, being under the limit), setup at SS
  fell from +56.9 to +52.0 ps, and the own hold check reads +3.8 ps at SS
  and +4.6 ps at FF with 3 endpoints under 5 ps at FF (sign-off: +6.1 ps at
  FF). The stage's eight lines that take a net's wire off and route it
  again repeat those of the ECO stages (`duplicates`), which were left as
  they are.

- The rule for a cleared child is one that the engine cannot enforce: the
  slot's other members must start no round of it from the write of `CLEAR`
  until 100 core cycles after it, which software has to arrange with them.
  A round opened in that time can still sum rows of two rounds of the child
  (the specification's section "Configuration and status"). Under the rule
  the engine did not change, so `clear_rejoin` passes on release 1.9's RTL
  too; its check was seen to fail through the planted fault of the earlier
  mend's clear (`runs/rejoin.rst`).
- A fabric reset shorter than 4 core cycles, possible only with a fabric
  clock faster than the core clock, is outside the documents, since the
  fabric side may then leave its reset before the core side enters it; the
  behavior of the crossings in that case was not argued, and the bench does
  not run it (`runs/rejoin.rst`).

- `make signoff` ran out of memory once: in run r10 its second phase (the
  two derivatives' sign-off runs beside the grade's hand-off views) took
  more than the machine's 47 GB, the kernel killed the 256x128
  derivative's run, and its two targets were run again by hand in the same
  clone. Run r11 went through without it, with up to 42 GB in use seen in
  that phase. The phases were left as they are (`doc/releases.rst`,
  release 1.9).
- 256x128: its figures sit close to three targets: 61,186 placed cells of
  61,500, FF hold +6.6 ps at sign-off, and its worst clock pin at 37.9 of
  40 ps; its port input hold cells rose from 2,305 to 2,581 with the new
  placement repair (`runs/mend.rst`, `runs/cells-b3-sram128.rst`); the split
  first select level was not timed as a class of its own
  (`runs/sram128.rst`). The settings' trials (runs x1 to x4) ran some
  stages at four or six threads in a scratch copy, so only runs x5 and b3
  repeat with the committed flow.
- 1 GHz grade: `child_flit_valid` into the input clock gates now has
  +2.6 ps at sign-off, after the ECO round fans the enables' buffer
  chains out from their root; the change that removes the class, a flit
  register ahead of the enable, moves the link's capture and credit loop by
  a cycle and was left out of this release. Each register pin behind an
  input port has a hold pad, as the flow reads port hold 10 ps optimistic
  (`runs/grade-1ghz.rst`).
- 850 MHz block: 59,744 placed cells of 60,000 and no spare cells, so a
  later change of its logic needs another layout (run b2).
- Narrow: the own hold check reads +4.0 ps at FF, with 4 endpoints under
  5 ps (sign-off: +5.9 ps); aspect 1.35 and a
  start at 58.03% depart from the outline rule, forced by the slot (design
  review row W1); its bench, coverage and mutants are the 850 MHz block's,
  run again in its sign-off only (`runs/narrow.rst`).
- The mend: `status_reset` sees the crossings' fault only through the
  assertions in the RTL, since a zero-delay simulation shows nothing at the
  ports, and those assertions fire within the first nanoseconds of a run
  from a random state for some seeds, before the resets have acted: for
  seed 9 of Verilator's 1 to 12 (`a_config_one_transfer`), where before the
  second mend seeds 3, 10 and 11 fired too (`runs/rejoin.rst`); `held_ahead`
  also passes with the clear's fix alone (`runs/mend.rst`).
- Flow: the flow's own equivalence check proves only the placed netlist, so
  the repeater tree fault of detailed placement that run b1 met was found by
  sign-off's check of the routed netlist (`runs/mend.rst`).
- Spares: the reach is measured from their outputs (an x1 source reaches an
  INV, NAND2, NOR2 or NOR3 spare only about 10 um away, the specification's
  section "Reach"), and the own check counts flip-flops, not clock gates.
- The grade's bench runs ECO 2's `timeout_one` in place of the second
  random seed (12-run cap).
- Release 1.2's items: clock transition and skew above release 1.0's, the
  hop's worst piece near 74 ps of 80, FF hold a few ps above zero, no bench
  run of `CLEAR[8]` with events in the same cycle, and the mutant survivor of
  the position guard proved by `make proofs` only (release history,
  releases 1.1 and 1.2).
- The IR figures are the block's own, the top's drop adds to them, and the
  hand-off timing reads port paths some tens of ps worse than sign-off
  (integration notes, "Power and supply", "Stand-alone constraints"); the
  macros count 2.95 to 2.96 mW at 850 MHz, under the additions' 3.0 mW
  (the specification's section "Power grid").

## Tools needed

The sign-off is the machine's `signoff` command (version 1.6d); only its
SIGNOFF PASS counts as signed off. The synthesis, place and route,
simulation and equivalence tools, their versions and steps are in
[tools/](tools/README.rst). The flow also needs OpenROAD (pictures, and the extraction that prices
the vias for the own checks and the clock slew mend) and KLayout (GDS merge), Verilator, Python 3 with numpy, `patch` and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Documents

The [specification](doc/spec.rst) (floorplan, clocking, budgets), the
[interface](doc/interface.rst) (ports, registers, outcomes), the
[configurations](doc/configurations.rst), the [design review](doc/design_review.rst),
the [integration notes](doc/integration.rst), the [release history](doc/releases.rst)
and the [runs](runs/README.rst), a table of runs with a record of each that decided something.
