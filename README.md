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

![Routed are_top of release 1.2 (run h2), 306 x 204 um: the eight ingress SRAMs in two quads with their channels, the output SRAMs at the north of the center column, the pass-through columns at the west and east edges with the hop's repeater columns between them, and the clock trunk on M6 (cyan) and M7 (pink)](doc/images/are_top.png)

![Routed are_top_sram128 (run h4), the same outline: sixteen 256x128 halves, each child's two facing a channel of their own, a quad's two columns back to back across the seam that holds the hop's repeaters, and the output SRAMs and center column as in release 1.2](doc/images/are_top_sram128.png)

![Routed are_top_narrow (run h5, whose layout is run n2's), 276 x 204 um: release 1.2's quads and pass-through columns, and a center column 30.7 um narrower with the output SRAMs at its north end](doc/images/are_top_narrow.png)

## Release 1.6

Release 1.6 is release 1.5 with the derivative `are_top_narrow`. Release
1.2 at 850 MHz, the 1 GHz grade with spare cells and ECO 2, and the
derivative `are_top_sram128` are release 1.5's, unchanged. Release 1.2 is
release 1.1 with functional ECO 1, which makes the `ABORTS` and `LATE`
counters stop at 0xFFFF. The grade is release 1.2's RTL at a 1.0 ns core
period in release 1.1's outline, with spare cells in its base and
metal-only ECO 2, which makes a `TIMEOUT` of 1 act as 2. The derivative
`are_top_sram128` is release 1.2 with each child's 256x256 buffer in two
`fakeram_256x128` halves, in release 1.2's outline. The derivative
`are_top_narrow` is release 1.2, ECO 1 included, laid out anew at 850 MHz
in an outline of 275.508 x 204.12 um for the switch's narrower slot, with
spare cells in its base. It keeps release 1.2's height, pass-through pins
and M9 strap pattern, so that it abuts release 1.2's copies in a row, and
its child links, parent port, AHB-Lite, scan, clocks and resets move along
the shorter south and north edges (the specification's section "Derivative
in a narrower outline"). Release 1.5 and the earlier releases are in the
[Release history](doc/releases.rst).

The closing run h5, `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout beside the project at commit d3e8250, gave "SIGNOFF PASS are_top:
28 passed" for release 1.1's configuration, whose layout is the start of
ECO 1, "SIGNOFF PASS are_top-eco1: 30 passed" for release 1.2, "SIGNOFF
PASS are_top_1ghz: 28 passed" for the grade's base with spares, "SIGNOFF
PASS are_top_1ghz-eco2: 30 passed" for ECO 2, "SIGNOFF PASS
are_top_sram128: 29 passed" and "SIGNOFF PASS are_top_narrow: 29 passed"
for the derivatives, with every own check and every hand-off check passing,
and wrote `runs/signoff.csv` with rows for the six
(`runs/signoff-h5-summary.txt`). It took 128 minutes. The five layouts of
release 1.5 are run h4's byte for byte (DEF sha256 503f2623...,
dffa7912..., 76161400..., d6aadae0... and f60e49a2...), and the narrow
derivative's is run n2's (077d39ef...). The release run r8, `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout beside the project at
commit 50ab110, which records run h5, built the six layouts of run h5 byte
for byte and gave "SIGNOFF PASS are_top: 29 passed", "SIGNOFF PASS are_top-eco1:
31 passed", "SIGNOFF PASS are_top_1ghz: 29 passed", "SIGNOFF PASS
are_top_1ghz-eco2: 31 passed", "SIGNOFF PASS are_top_sram128: 30 passed" and
"SIGNOFF PASS are_top_narrow: 30 passed", with the lock and the record passing
in each, the faults of ECO 2 and of both derivatives caught and every own
and hand-off check passing, in 130 minutes (`runs/signoff-r8-summary.txt`).
Release 1.6 is commit 50ab110.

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

The figures of the three columns of release 1.5 are those of run h4
(commit e5ddc5f), its closing run, and run h5 built those layouts again
byte for byte; the last column's are run h5's. The commits after 50ab110
change records and documents only. The derivatives' cell
reports are in `runs/cells-h4-sram128.rst` and `runs/cells-h5-narrow.rst`,
and their run records, with every attempt and a table against release 1.2,
in `runs/sram128.rst` and `runs/narrow.rst`; the grade's are in
`runs/cells-h3-1ghz.rst` and `runs/eco-2.rst`.

The block is one flat level, so the sign-off timing is the flat timing. The
figures that rest on the SRAM macros are estimates, since the macros have a
typical timing view only and their power is the Liberty's plus a fixed
figure per macro kind (see the specification's power sections).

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

## The derivative with 256x128 ingress SRAMs

- `sram128/` holds the derivative's design description, which names the
  one macro kind `fakeram_256x128`, and its RTL patch, which splits the
  ingress wrapper `are_sram_in` into `u_macro_low` (bits 127:0) and
  `u_macro_high` (bits 255:128) on one clock, enable, address and write.
  `make sram128-src` applies it to a copy of ECO 1's patched sources under
  `build/sram128/src`. The bench is the locked bench, unchanged, with the
  kit's 256x128 model. The patch `sram128/fault_swapped_halves.patch`,
  applied after it, swaps the halves' write data for the configuration's
  planted fault.
- `signoff/are_top_sram128.toml` is its sign-off configuration. It
  includes the derivative's locked limits (release 1.1's) and the settings
  that every configuration shares, and has release 1.1's modes, its own
  macro power and the derivative's goals.
- `flow/grade_sram128.tcl` holds the settings in which its layout differs
  from release 1.1's: the floorplan of the halves (a channel of 10.8 um per
  quad column, a seam of 6.48 um between a quad's columns for the
  pass-through hop's repeaters), the whole setup repair after placement
  with the x2 to x4 flops kept out, the clock tree's `fab_clk` root and
  level, a repeater ahead of a far macro gate's buffers, an ICGx5 for each
  macro gate, and the spare cells of the grade's method, whose stage counts
  a register left on a macro at the halo's edge. The floorplan takes every
  pin from release 1.1's floorplan.
- `make sram128-layout` builds it under `build/sram128`, `make
  sram128-place` stops after placement with its timing by class, and `make
  sram128-handoff` writes its views into `build/handoff_sram128`. The run
  record (`runs/sram128.rst`) gives every run and its cause.

## The derivative in a narrower outline

- The derivative's sources and design description are ECO 1's (`make
  eco-src`, `eco/design.json`), so its RTL, bench, coverage and mutants
  are release 1.2's.
- `signoff/are_top_narrow.toml` is its sign-off configuration. It
  includes the derivative's locked limits (release 1.1's with the outline
  goal of at most 56,247.7 um2) and the settings that every configuration
  shares, and has release 1.1's modes and macro power, its own feed points
  on its 11 M9 straps of each rail, and the derivative's goals. Its planted
  fault moves `pass_in[300]` of its abstract up by two M6 tracks, which the
  abutment check against release 1.2's abstract must find.
- `flow/grade_narrow.tcl` holds the settings in which its layout differs
  from release 1.1's: the core, the widest whole number of sites whose die
  fits 275.56 um, the clock tree's macro gates beside their macros' pins,
  the trunk balance at 30 ps and repeaters on trunk branches over 80 um, and
  the spare cells of the grade's method. Its pins are placed as release
  1.1's were, and the floorplan check compares its pass-through pins with
  release 1.1's floorplan.
- `make narrow-layout` builds it under `build/narrow`, `make narrow-place`
  stops after placement with its timing by class, and `make narrow-handoff`
  writes its views into `build/handoff_narrow` and checks the abutment of
  two copies and of a row of release 1.2, the derivative and release 1.2.
  The run record (`runs/narrow.rst`) gives every run and its cause.

## Open items

- The narrow derivative's placed cells, 60,901, leave 599 of the cap of
  61,500. Its tree lets a macro's gate climb the trunk only while the next
  net up stays within the balance's 30 ps, so seven of its ten macros
  stayed at their gate's level and 1,295 hold cells pad the macros' inputs
  (release 1.2: 917), 250 of them in the input SRAM wrappers (53).
- The narrow derivative's departures from the main block's outline rule
  (an aspect ratio of 1.35 and a starting utilization of 58.03%) are forced
  by the switch's slot and held by its own floorplan check (design review
  row N1).
- The narrow derivative's bench, coverage and mutants are those of ECO 1's
  configuration, on the same sources and design description, and are not
  run again in its landing checks; its whole sign-off runs them.
- The 256x128 derivative's power is 53.67 mW with each ingress half counted at the
  specification's 1.5 mW. One addition per macro kind serves both 256x128
  kinds, so the output macros count 1.479 mW each. With release 1.1's
  addition, which keeps every macro at 1.5 mW or more, the same layout
  reads 54.05 mW, over the goal of 54.0 (design review row D3).
- The 256x128 derivative's worst clock pin reads 39.0 ps at SS against 40 ps, at
  a register of child 6's ingress unit, and it places 61,412 standard cells
  against the cap of 61,500. Its clock tree climbs the macros' gates less
  evenly than release 1.2's, so 994 hold cells pad the halves' write data
  (release 1.2: 55), and the count moves with small changes of placement
  (runs d7 and d8).
- The 256x128 derivative's hold at FF reads +3.5 ps at sign-off and +7.9 ps on the
  own check's extraction, which counts no endpoint under 5 ps; the count
  of FF endpoints under 5 ps is the own check's.
- The 256x128 derivative's first level of the bank select splits each bit between
  a quad's two channels, so the outer channel's partial word crosses a
  column of halves on M5 and M6; the read cycle keeps its margin (+62.6 ps
  of setup at SS over all paths), but the split was not timed as a class
  of its own.
- The 256x128 derivative's bench, coverage and mutants run on its patched copy
  with release 1.2's bench unchanged; the mutant survivor is release 1.2's,
  in a file that the derivative does not change.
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
coverage and mutants on the patched copy, the 1 GHz grade's lock and design
checks, its flow through detailed placement with the equivalence check of
that netlist, its early sign-off, its floorplan check and the spare check
of its placed base with that check's fault, and ECO 2's patched model tests
and its configuration's lock, design, bench, coverage and mutants on its
patched copy. Then come the 256x128 derivative's lock, design, bench,
coverage and mutants on its patched copy, its flow through detailed
placement with the equivalence check of that netlist, its early sign-off,
its floorplan check and the spare check of its placed base, and last the
narrow derivative's lock and design checks and the same flow and checks.
The SLVT check's fault also runs the floorplan check on its swapped layout,
which must fail on the SLVT share alone. The grade's and the narrow
derivative's bench, coverage and mutants are those of ECO 1's
configuration, whose RTL and bench files they share, at 850 MHz. The groups
run two at a time. It took 15.5 minutes (932 s) at commit 71437de on this
machine, from a clean clone with an empty home folder, with other runs
beside it.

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
same own checks, its whole sign-off and cell report). Beside both it builds
the two derivatives, with 256x128 SRAMs from its patched copy and in the
narrower outline from ECO 1's sources, from synthesis to GDS and runs their
own checks (the spare check among them). When both chains have ended, the
derivatives' whole sign-offs and cell reports (which fail above 61,500)
run beside the grade's hand-off views from ECO 2's layout, which are
compared with release 1.2's abstract, since a third sign-off run beside two
others ran out of the machine's 47 GB. The narrow derivative's abstract is
written ahead of its sign-off run, whose planted fault moves one of its
pins. The derivatives' hand-off views come last, the 256x128 one's
compared with release 1.2's abstract and the narrow one's abutted with
it. Every step runs even when one misses, and a miss fails the target. `SIGNOFF_FLAGS=--record` writes the runs' figures to
`runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars.
Run h5 took 128 minutes and run r8 130 minutes.

`make handoff` writes the views of ECO 1's layout for the switch top into
`build/handoff`, those of the 1 GHz grade, from ECO 2's layout, into
`build/handoff_1ghz` and those of the derivatives into
`build/handoff_sram128` and `build/handoff_narrow`, and runs the
pass-through latency and abutment checks on each, the comparison of
release 1.2's abstract with release 1.1's and those of the grade's and the
256x128 derivative's with release 1.2's, and the abutment of a row of
release 1.2, the narrow derivative and release 1.2 (see the
[Integration notes](doc/integration.rst)). `make picture`,
`make picture-eco`, `make picture-grade`, `make picture-spares`,
`make picture-eco2`, `make picture-sram128` and `make picture-narrow` draw
the pictures of the
README and of the run records. Outside CI, `make model` runs the model
checks of the round rules and of the judging pipeline and `make proofs`
the mutant proof. `make cases` regenerates the reference model's test
cases.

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
- [Release history](doc/releases.rst): releases 1.0 to 1.5
- [Runs](runs/README.rst): the table of runs and a record of each run that decided something
- [Tools](tools/README.rst): which tool runs each step, and their versions
