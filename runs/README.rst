Runs
====

One row per run that decided something. Timing is at the slow corner in
``func`` with the aging derates, in ps; the later columns are empty where the
run did not reach them. Runs named ``q``, ``u`` and ``w`` are layout runs whose
timing is the ECO round's own (the router's extraction, both corners in one
session), unless the row names a sign-off check; the others are the sign-off
command's. Each record explains its run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area um2
     - Record
   * - s1
     - 8faf9f5
     - synthesis
     -
     -
     -
     -
     -
     - 5,251 (36,101 cells)
     - ``synthesis-first.rst``
   * - p1
     - 8faf9f5
     - detailed placement
     - +66.5
     - 0
     -
     -
     -
     - 8,420 (61,586 cells)
     - ``placement-first.rst``
   * - m1
     - 764f1b0
     - bench mutants
     -
     -
     -
     -
     -
     -
     - ``mutants-first.rst``
   * - m2
     - 0693642
     - bench mutants
     -
     -
     -
     -
     -
     -
     - ``mutants-first.rst``
   * - c1 to c3
     - 905d31f
     - model check
     -
     -
     -
     -
     -
     -
     - ``models-first.rst``
   * - f1
     - 5a5a077
     - GDS, whole sign-off
     - +38.9
     - 0
     - +8.9
     - 655 tracks at global route
     - 0
     - 10,166 (76,766 cells)
     - ``signoff-first.rst``
   * - f2
     - 45232c0
     - GDS, whole sign-off with ``--record``
     - +51.4
     - 0
     - +7.9
     - 738 tracks at global route
     - 0
     - 10,094 (76,211 cells)
     - ``signoff-first.rst``, ``signoff-f2-summary.txt``
   * - m3
     - 377f86b
     - bench mutants
     -
     -
     -
     -
     -
     -
     - ``mutants-second.rst``
   * - m4
     - 7cb98f2
     - bench mutants
     -
     -
     -
     -
     -
     -
     - ``mutants-second.rst``
   * - q3
     - 377f86b, working tree
     - ECO round, stopped: 646 clock pins over 40 ps
     - +70.4
     -
     - +10.7
     - 102 tracks at global route
     - 0
     -
     - ``closure-first.rst``
   * - q5
     - working tree
     - GDS
     - +109.3
     -
     - +10.2
     - 38 tracks
     - 0
     -
     - ``closure-first.rst``
   * - q6
     - working tree
     - GDS
     - +83.9
     -
     - +9.8
     - 12 tracks
     - 0
     -
     - ``closure-first.rst``
   * - q8
     - working tree
     - GDS
     - +59.8
     -
     - +10.3
     - 784 tracks (M6 reserve by region, taken back)
     - 0
     -
     - ``closure-first.rst``
   * - q11
     - working tree
     - GDS
     - +51.3
     -
     - +9.6
     - 48 tracks (middle inverter, taken back)
     - 0
     -
     - ``closure-first.rst``
   * - q14
     - working tree, as 25efb3b
     - GDS
     - +95.3
     -
     - +8.7
     - 0
     - 0
     - (76,470 cells)
     - ``closure-first.rst``
   * - q16
     - working tree
     - ECO round, failed
     -
     -
     -
     - 1,490 tracks (placer without repair, taken back)
     -
     -
     - ``closure-first.rst``
   * - q20
     - d519e75
     - GDS
     - +72.9
     -
     - +7.6
     - 0
     - 0
     - (75,126 cells)
     - ``closure-first.rst``
   * - f3
     - d57610f, working tree
     - GDS, whole sign-off
     - +87.7
     - 0
     - +8.7
     - 0
     - 0
     - 10,185 (76,460 cells)
     - ``signoff-closing.rst``
   * - f4
     - 1af38ae
     - GDS, whole sign-off with ``--record``, clean clone
     - +87.7
     - 0
     - +8.7
     - 0
     - 0
     - 10,185 (76,460 cells)
     - ``signoff-closing.rst``
   * - f5
     - a413dee
     - whole sign-off, stopped after gate-level FAIL
     -
     -
     -
     - 0
     -
     -
     - ``signoff-closing.rst``
   * - f6
     - 040b1ff
     - GDS, whole sign-off with ``--record``, clean clone: SIGNOFF PASS
     - +69.4
     - 0
     - +7.5
     - 0
     - 0
     - 10,153 (76,208 cells)
     - ``signoff-closing.rst``, ``signoff-f6-summary.txt``
   * - r1
     - a2a3ab9
     - release 1.0: GDS, whole sign-off with ``--release``, hand-off: SIGNOFF PASS
     - +69.4
     - 0
     - +7.5
     - 0
     - 0
     - 10,153 (76,208 cells)
     - ``release-1.0.rst``, ``signoff-r1-summary.txt``
   * - u1 to u4
     - working trees
     - ECO round
     - +93.5 (u1), +61.9 (u4)
     -
     - +7.5, +8.4
     - 62 (u1) to 0 (u4) tracks after repair
     - 0
     - (72,033 and 70,095 cells)
     - ``release-1.1.rst``
   * - u5, u6
     - working trees
     - ECO round
     - +37.6, +37.5
     -
     - +7.7
     - 2 tracks
     - 0
     - (72,390 and 72,097 cells)
     - ``release-1.1.rst``
   * - u7 to u10
     - working trees
     - ECO round
     - +54.7 to +88.9
     -
     - +6.9 to +8.0
     - 0
     - 0
     - 9,343 (66,623 cells, u10)
     - ``release-1.1.rst``
   * - u11 to u16
     - working trees
     - ECO round, attempts taken back
     - +42.8 to +88.9
     -
     -
     - 0 to 1 tracks
     - 0
     -
     - ``release-1.1.rst``
   * - u17
     - 741719d
     - ECO round
     - +76.3
     -
     - +8.9
     - 0
     - 0
     - 9,445 (65,230 cells)
     - ``release-1.1.rst``
   * - g1
     - 65d2325
     - GDS, whole sign-off with ``--record``, clean clone: SIGNOFF FAIL (hop slew)
     - +80.7
     - 0
     - +8.8
     - 0
     - 0
     - 9,445 (65,230 cells)
     - ``release-1.1.rst``
   * - u18 to u23
     - working trees
     - ECO round; sign-off's electrical check on u21 and u23
     - +54.3 to +78.5
     -
     - +7.0 to +9.2
     - 1 to 3 tracks
     - 0
     - (64,261 to 67,911 cells)
     - ``release-1.1.rst``
   * - u24
     - e2d9019
     - ECO round, sign-off's slack, electrical and power checks
     - +69.8
     - 0
     - +7.6
     - 1 track
     - 0
     - 9,401 (64,936 cells)
     - ``release-1.1.rst``
   * - g2
     - cd035ee
     - GDS, sign-off stopped for run u23
     -
     -
     -
     - 3 tracks
     - 0
     - (67,911 cells)
     - ``release-1.1.rst``
   * - g3
     - e2d9019
     - GDS, whole sign-off with ``--record``, clean clone beside the project: SIGNOFF OPEN (release 1.1 goals)
     - +69.8
     - 0
     - +7.6
     - 1 track
     - 0
     - 9,401 (64,936 cells)
     - ``release-1.1.rst``, ``signoff-g3-summary.txt``
   * - r2
     - 23cf4bb
     - release 1.1: GDS, whole sign-off with ``--release``, hand-off: SIGNOFF FAIL (release 1.1 goals)
     - +69.8
     - 0
     - +7.6
     - 1 track
     - 0
     - 9,401 (64,936 cells)
     - ``release-1.1.rst``, ``signoff-r2-summary.txt``
   * - w1 to w6
     - working trees of fcabda0
     - ECO round; sign-off's slack, electrical and power checks on w2 to w6
     - +31.7 to +59.4
     - 0
     - +0.6 to +7.0
     - 0 to 1 track
     - 0
     - 8,349 to 8,995 (57,355 to 63,746 cells)
     - ``release-1.1.rst``
   * - w7 to w11
     - working trees of 87ba725
     - ECO round (w10 stopped there on two clock pins over 40 ps); sign-off's slack check on w7, w10, w11
     - +37.3 to +49.7
     - 0
     - +2.8 to +6.4
     - 0 to 2 tracks
     - 0
     - 8,401 to 8,552 (58,430 to 60,284 cells)
     - ``release-1.1.rst``
   * - g4
     - 87ba725
     - GDS, whole sign-off with ``--record``, clean clone beside the project: SIGNOFF FAIL (pending rows of met goals)
     - +54.9
     - 0
     - +7.0
     - 0
     - 0
     - 8,373.5 (58,125 cells)
     - ``release-1.1.rst``, ``signoff-g4-summary.txt``
   * - g5
     - 633fd29
     - GDS, whole sign-off with ``--record``, clean clone beside the project: SIGNOFF PASS
     - +54.9
     - 0
     - +7.0
     - 0
     - 0
     - 8,373.5 (58,125 cells)
     - ``release-1.1.rst``, ``signoff-g5-summary.txt``
   * - r3
     - 932be3b
     - release 1.1: GDS, whole sign-off with ``--release``, hand-off: SIGNOFF PASS
     - +54.9
     - 0
     - +7.0
     - 0
     - 0
     - 8,373.5 (58,125 cells)
     - ``release-1.1.rst``, ``signoff-r3-summary.txt``
   * - e1 to e10
     - 455a162
     - functional ECO 1 on release 1.1's routed database, the stage's own timing at the counter registers
     - -49.8 to +83.3 (e10: +82.2)
     -
     - +49.4 (e10, counters)
     - 0
     - 0
     - 8,377.1 (e10, 58,165 cells)
     - ``eco-1.rst``
   * - k1
     - 579430f
     - whole sign-off of release 1.1 (PASS) and of the ECO (FAIL: no saturate run yet, no record row)
     - +54.9
     - 0
     - +7.5
     - 0
     - 0
     - 8,377.1 (58,165 cells)
     - ``eco-1.rst``
   * - k2
     - 9a39a6c
     - the ECO's bench, coverage, mutants, gatesim and faults with the saturate run: all PASS
     -
     -
     -
     -
     -
     -
     - ``eco-1.rst``
   * - h1
     - 55346c2
     - GDS of release 1.1 and of ECO 1, both whole sign-offs with ``--record``, hand-off, clean clone beside the project: SIGNOFF PASS for both
     - +54.9
     - 0
     - +7.5
     - 0
     - 0
     - 8,377.1 (58,165 cells)
     - ``eco-1.rst``, ``signoff-h1-summary.txt``, ``cells-h1.rst``
   * - r4
     - 78f18ed
     - release 1.2: GDS of release 1.1 and of ECO 1, both whole sign-offs with ``--release``, hand-off: SIGNOFF PASS for both
     - +54.9
     - 0
     - +7.5
     - 0
     - 0
     - 8,377.1 (58,165 cells)
     - ``eco-1.rst``, ``signoff-r4-summary.txt``
   * - t0
     - 612d833 and the grade's first settings
     - detailed placement of the 1 GHz grade (synthesis at 1.0 ns, release 1.1's repairs)
     - -94.7 (the flow's estimate, 50 ends)
     - -2,485.3
     -
     -
     -
     - 7,551 placed (movable)
     - ``grade-1ghz.rst``
   * - t1
     - 612d833 and the whole repair after placement
     - GDS; the ECO round stopped on 13 clock pins over 40 ps (43.5 ps); sign-off's slack check
     - +14.4
     - 0
     - -0.7 SS, -0.5 FF
     - 0
     -
     -
     - ``grade-1ghz.rst``
   * - t2
     - t1 and the ECO round's hold margin at 15 ps
     - GDS; sign-off's slack check
     - -28.5 (hold cell on ``parent_ready``)
     -
     - +12.5 (the ECO round's)
     - 0
     -
     -
     - ``grade-1ghz.rst``
   * - t3
     - t2 with the pad at input ports' register pins
     - GDS; the ECO round stopped on one clock pin at 40.3 ps; sign-off's slack and electrical checks
     - +0.7
     - 0
     - +6.5 FF, +23.9 SS
     - 0
     -
     -
     - ``grade-1ghz.rst``
   * - t4
     - t3 with the macro clock buffer halfway
     - GDS stage stopped, 58.0 ps at a macro's clock pin
     -
     -
     -
     -
     -
     -
     - ``grade-1ghz.rst``
   * - t5
     - t3 with a repeater before the macro clock buffer
     - clock tree stage stopped (its search for a gate's macro)
     -
     -
     -
     -
     -
     -
     - ``grade-1ghz.rst``
   * - t6
     - 32a7a58
     - GDS of the grade; sign-off's slack, electrical, clocks, power and ir checks
     - +3.0
     - 0
     - +6.8 FF, +12.7 SS
     - 0
     -
     - 61.87 mW, drop 1.63%
     - ``grade-1ghz.rst``
   * - t7
     - 8139ee8
     - GDS with 28 flops a clock gate; whole sign-off of the grade (run k1)
     - +9.7
     - 0
     - +7.5 FF, +20.3 SS
     - 0
     - 0
     - 8,786.2 (61,105 cells), 62.56 mW; electrical FAIL, a hop piece at 80.6 ps
     - ``grade-1ghz.rst``
   * - t8
     - 712636f
     - GDS, t6 again byte for byte; hand-off views
     - +3.0
     - 0
     - +6.8 FF
     - 0
     -
     - the abstract's pins differ from release 1.2's in 2,230 lines
     - ``grade-1ghz.rst``
   * - t9
     - 836a0b5
     - GDS with release 1.1's pins; sign-off's slack and electrical checks
     - +15.7
     - 0
     - +6.6 FF, +25.0 SS
     - 0
     -
     -
     - ``grade-1ghz.rst``
   * - h2
     - 836a0b5
     - release 1.3: GDS of release 1.1, of ECO 1 and of the 1 GHz grade, the three whole sign-offs with ``--record``, hand-off of release 1.2 and of the grade, clean clone beside the project: SIGNOFF PASS for all three
     - +54.9 (850 MHz), +15.7 (1 GHz)
     - 0
     - +7.5, +6.6
     - 0
     - 0
     - 8,377.1 (58,165 cells), 8,800.6 (61,370 cells)
     - ``grade-1ghz.rst``, ``signoff-h2-summary.txt``, ``cells-h2-1ghz.rst``
   * - r5
     - e36342c
     - release 1.3: GDS of release 1.1, of ECO 1 and of the 1 GHz grade, the three whole sign-offs with ``--release``, hand-off of release 1.2 and of the grade, clean clone beside the project: SIGNOFF PASS for all three, layouts as run h2's
     - +54.9 (850 MHz), +15.7 (1 GHz)
     - 0
     - +7.5, +6.6
     - 0
     - 0
     - 8,377.1 (58,165 cells), 8,800.6 (61,370 cells)
     - ``grade-1ghz.rst``, ``signoff-r5-summary.txt``
   * - v1
     - (working tree before 7ac3a29)
     - 1 GHz grade's base with a first spare kit (RVT, one of each kind), 85 clusters on a 25 um grid, to GDS
     - +6.1 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0
     -
     - ``eco-2.rst``
   * - v2
     - (working tree before 7ac3a29)
     - the same on a 30 um grid, 75 clusters, to GDS; own spare check
     - +14.7 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0
     -
     - ``eco-2.rst``
   * - v3
     - (working tree before 7ac3a29)
     - clock gates left out of the reach, 73 clusters, to GDS
     - +21.5 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0
     -
     - ``eco-2.rst``
   * - v4
     - 7ac3a29
     - LVT kit with pairs, 73 clusters of 17 cells, to GDS; the grade's whole sign-off
     - +16.9
     - 0
     - +7.9 FF, +16.6 SS
     - 0
     - 0
     - 8,907.7 (62,154 cells)
     - ``eco-2.rst``
   * - e1
     - (working tree before ac4093f)
     - ECO 2 on run v2's base; sign-off's frozen check
     - +14.7 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0
     -
     - ``eco-2.rst``: 41 nets laid anew, 35 of them untouched, with M6 and M7 wires
   * - e2
     - (working tree before ac4093f)
     - ECO 2 on run v3's base with the base's net layer rules dropped, changed nets on M2 to M5
     - +21.5 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0
     -
     - ``eco-2.rst``: 6 nets laid anew, one with an M5 wire
   * - e3
     - (working tree before ac4093f)
     - the same with the changed nets on M2 to M4; sign-off's frozen check
     - +21.5 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0
     -
     - ``eco-2.rst``: the check holds the layers that it lists
   * - e4
     - ac4093f
     - ECO 2 on run v4's base; ECO 2's whole sign-off
     - +16.9
     - 0
     - +7.9 FF, +16.6 SS
     - 0
     - 0
     - 8,907.7 (62,154 cells)
     - ``eco-2.rst``
   * - h3
     - d4c6f0f
     - release 1.4: GDS of release 1.1, of ECO 1, of the 1 GHz grade's base with spares and of ECO 2, the four whole sign-offs with ``--record``, hand-off of release 1.2 and of the grade from ECO 2, clean clone beside the project: SIGNOFF PASS for all four
     - +54.9 (850 MHz), +16.9 (1 GHz)
     - 0
     - +7.5, +7.9
     - 0
     - 0
     - 8,377.1 (58,165 cells), 8,907.7 (62,154 cells)
     - ``eco-2.rst``, ``signoff-h3-summary.txt``, ``cells-h3-1ghz.rst``
   * - r6
     - 0cb4f8a
     - release 1.4: GDS of release 1.1, of ECO 1, of the 1 GHz grade's base with spares and of ECO 2, the four whole sign-offs with ``--release``, hand-off of release 1.2 and of the grade from ECO 2, clean clone beside the project: SIGNOFF PASS for all four, layouts as run h3's
     - +54.9 (850 MHz), +16.9 (1 GHz)
     - 0
     - +7.5, +7.9
     - 0
     - 0
     - 8,377.1 (58,165 cells), 8,907.7 (62,154 cells)
     - ``eco-2.rst``, ``signoff-r6-summary.txt``
   * - d1
     - (working tree before 92bea87)
     - the derivative's placement with release 1.1's settings and its floorplan (detailed placement, timing at SS)
     - -65.2
     - -368.3
     -
     -
     -
     -
     - ``sram128.rst``
   * - d2
     - 92bea87
     - the whole-design repair after placement; global route, routing and the whole sign-off
     - +46.0
     - 0
     - +7.7 FF
     - 0
     - 0
     - 8,901.7 (61,368 cells)
     - ``sram128.rst``
   * - d3
     - (working tree before afd2010)
     - the review's arrangement, low halves in one column and high halves in the other (detailed placement)
     - +93.2
     - 0
     -
     -
     -
     - (59,635 cells placed)
     - ``sram128.rst``
   * - d4
     - 1916586
     - spare stage counts registers on macros at the halo's edge; stopped in the ECO round on clock transition
     -
     -
     -
     - 0
     -
     -
     - ``sram128.rst``
   * - d5
     - (working tree before 7ac110e)
     - BUFx12 fab_clk root and repeaters to far macro gates; stopped in the ECO round on clock transition
     -
     -
     -
     - 0
     -
     -
     - ``sram128.rst``
   * - d6
     - (working tree before 7ac110e)
     - one level of cuts for fab_clk, to GDS
     -
     -
     -
     - 0
     - 0
     - (61,818 cells)
     - ``sram128.rst``
   * - d7
     - 7ac110e
     - ICGx5 for the macros' gates, to GDS; own checks and sign-off to power
     -
     -
     - +7.7 FF, +19.1 SS (own check)
     - 0
     - 0
     - (60,506 cells)
     - ``sram128.rst``
   * - d8
     - 73de3e7
     - x2 flops kept out of the placement's repair, to GDS; sign-off's power check
     -
     -
     -
     - 0
     - 0
     - (61,412 cells)
     - ``sram128.rst``
   * - h4
     - e5ddc5f
     - release 1.5: GDS of release 1.1, of ECO 1, of the 1 GHz grade's base with spares, of ECO 2 and of the derivative, the five whole sign-offs with ``--record``, hand-off of release 1.2, of the grade from ECO 2 and of the derivative, clean clone beside the project: SIGNOFF PASS for all five, the four released layouts as run h3's
     - +54.9 (850 MHz), +16.9 (1 GHz), +62.6 (derivative)
     - 0
     - +7.5, +7.9, +3.5
     - 0
     - 0
     - 8,377.1 (58,165 cells), 8,907.7 (62,154 cells), 8,839.2 (61,412 cells)
     - ``sram128.rst``, ``signoff-h4-summary.txt``, ``cells-h4-sram128.rst``
   * - r7
     - 2ddebda
     - release 1.5: the same five layouts, sign-offs and hand-offs as run h4 with ``--release``, clean clone beside the project: SIGNOFF PASS for all five, layouts as run h4's
     - +54.9 (850 MHz), +16.9 (1 GHz), +62.6 (derivative)
     - 0
     - +7.5, +7.9, +3.5
     - 0
     - 0
     - 8,377.1 (58,165 cells), 8,907.7 (62,154 cells), 8,839.2 (61,412 cells)
     - ``sram128.rst``, ``signoff-r7-summary.txt``
   * - n1
     - on 2d1d77a, uncommitted
     - the narrow derivative with release 1.1's settings, to the ECO round, which stopped on the clock transition (91.6 ps at a macro clock buffer, 7 pins over 40 ps)
     - +50.2 (ECO round)
     - 0
     - +10.0 (ECO round)
     - 0
     - 0
     -
     - ``narrow.rst``
   * - n2
     - 33d53b1
     - macro gates beside their pins, trunk balance at 30 ps, trunk branches over 80 um repeated; to GDS, own checks and whole sign-off: every check passed but the IR (feed points of the wide outline) and the record, IR then passed alone with the derivative's feed points (02f66c1)
     - +53.0
     - 0
     - +7.5 FF, +22.2 SS
     - 0
     - 0
     - 8,650.7 (60,901 cells)
     - ``narrow.rst``
   * - h5
     - d3e8250
     - release 1.6: GDS of release 1.1, of ECO 1, of the 1 GHz grade's base with spares, of ECO 2 and of both derivatives, the six whole sign-offs with ``--record``, hand-off of release 1.2, of the grade from ECO 2 and of both derivatives, clean clone beside the project: SIGNOFF PASS for all six, the five released layouts as run h4's, the narrow derivative's as run n2's
     - +54.9 (850 MHz), +16.9 (1 GHz), +62.6 (256x128), +53.0 (narrow)
     - 0
     - +7.5, +7.9, +3.5, +7.5
     - 0
     - 0
     - 8,377.1 (58,165 cells), 8,907.7 (62,154 cells), 8,839.2 (61,412 cells), 8,650.7 (60,901 cells)
     - ``narrow.rst``, ``signoff-h5-summary.txt``, ``cells-h5-narrow.rst``
   * - r8
     - 50ab110
     - release 1.6: the same six layouts, sign-offs and hand-offs as run h5 with ``--release``, clean clone beside the project: SIGNOFF PASS for all six, layouts as run h5's
     - +54.9 (850 MHz), +16.9 (1 GHz), +62.6 (256x128), +53.0 (narrow)
     - 0
     - +7.5, +7.9, +3.5, +7.5
     - 0
     - 0
     - 8,377.1 (58,165 cells), 8,907.7 (62,154 cells), 8,839.2 (61,412 cells), 8,650.7 (60,901 cells)
     - ``narrow.rst``, ``signoff-r8-summary.txt``
   * - a1
     - c84610e, working tree
     - release 1.7's settings and make files (spare kit in one file, one target pattern): layouts of the 1 GHz grade's base, ECO 2 and both derivatives from synthesis, then ``make handoff``: the 162 files of their flow and synthesis folders and the 86 hand-off views (LEF, netlists, SPEF, Liberty, SDC) as run r8's byte for byte; the IR reports were not made, since the working folder held no sign-off run of these layouts
     - as run r8
     - 0
     - as run r8
     - 0
     - 0
     - as run r8
     - the release history, release 1.7
   * - r9
     - 477d58d
     - release 1.7: ``make signoff SIGNOFF_FLAGS=--release``, clean clone beside the project, the six layouts, sign-offs and hand-offs with release 1.7's settings and make files: SIGNOFF PASS for all six (29, 31, 29, 31, 30 and 30 passed), the six DEF as run h5's and 337 flow, synthesis and hand-off files as run r8's by sha256
     - +54.9 (850 MHz), +16.9 (1 GHz), +62.6 (256x128), +53.0 (narrow)
     - 0
     - +7.5, +7.9, +3.5, +7.5
     - 0
     - 0
     - 8,377.1 (58,165 cells), 8,907.7 (62,154 cells), 8,839.2 (61,412 cells), 8,650.7 (60,901 cells)
     - ``signoff-r9-summary.txt``, the release history, release 1.7
   * - b1
     - 3a45d7f to 25b2908, working tree
     - release 1.8's mended sources: layouts of release 1.1, the 850 MHz block, the grade and both derivatives; the 850 MHz block's whole sign-off with ``--record``: SIGNOFF PASS (29 passed, the mend's three faults caught, mutants 29 of 30 and 18 of 20); the 256x128 derivative's equivalence check failed on two registers (a clock inverter counted as a buffer in detailed placement, c3a9a30); the grade's sign-off missed setup by 9.9 ps at the child links' input clock gates (fanned out in the ECO round, 25b2908: +2.6 ps); ECO 2's stage on the new base stopped at its first check
     - +56.9 (850 MHz), -9.9 then +2.6 (1 GHz)
     -
     - +6.1 (850 MHz)
     - 0
     - 0
     - 8,488.6 (59,744 cells, 850 MHz)
     - ``mend.rst``
   * - b2
     - c14e981
     - release 1.8's closing run: ``make signoff SIGNOFF_FLAGS=--record``, clean clone beside the project, release 1.1, the 850 MHz block, the grade and both derivatives from synthesis to GDS with their own checks, sign-offs, cell reports and hand-off views: SIGNOFF PASS for release 1.1, the 850 MHz block, the grade and the narrow derivative (28, 29, 29 and 29 passed, the record not applicable), the mend's three faults caught; SIGNOFF FAIL for the 256x128 derivative on its goals (power 54.001 mW, cell area 8,926.4 um2) and its cell report over the cap (62,123 placed cells); its make was stopped after the first phase and the rest run by hand with the same targets
     - +56.9 (850 MHz), +2.6 (1 GHz), +49.0 (256x128), +53.2 (narrow)
     - 0
     - +6.1, +7.4, +8.1, +5.9
     - 0
     - 0
     - 8,488.6 (59,744 cells), 8,996.7 (63,203 cells), 8,926.4 (62,123 cells), 8,647.0 (60,239 cells)
     - ``mend.rst``, ``signoff-b2-summary.txt``, ``cells-b2-*.rst``
   * - x1
     - 6256f9c, scratch copy
     - the 256x128 derivative from run b2's placed database, the repair of all cells after placement followed by a recovery of power and area down to the repair's margin: 62,035 placed cells, sign-off's power check alone 53.918 mW; setup after the clock tree +14 ps on the flow's estimates
     -
     -
     -
     -
     -
     - 8,902.4 (62,035 cells)
     - ``mend.rst``
   * - x2
     - 6256f9c, scratch copy
     - the 256x128 derivative with the repair of failing paths after placement (22 cells changed for 26 endpoints): 61,713 placed cells, 4,657 hold cells; the halves of children 1 and 6 missed hold by 55 and 49 ps after the climbs
     -
     -
     -
     -
     -
     - 7,846.8 at placement (54,504 cells)
     - ``mend.rst``
   * - x3
     - 6256f9c, scratch copy
     - run x1's placement with every macro gate moved to the middle of its macros' clock pins: children 0, 5 and 6 did not climb, 5,198 hold cells
     -
     -
     -
     -
     -
     - 8,915.7 (62,262 cells)
     - ``mend.rst``
   * - x4
     - 6256f9c, scratch copy
     - run x2's placement with the gates beyond the reach moved to their halves' pins: 61,036 placed cells, 3,985 hold cells; sign-off's power and slack checks alone: 53.745 mW, setup +53.4 ps, hold +7.2 ps
     - +53.4
     -
     - +7.2
     -
     -
     - 8,699.7 (61,036 cells)
     - ``mend.rst``
   * - x5
     - 7b19b35, working tree
     - ``make sram128-layout`` with run x4's settings as committed, at eight threads: 61,186 placed cells, 4,134 hold cells
     -
     -
     -
     -
     -
     - 8,710.1 (61,186 cells)
     - ``mend.rst``
   * - b3
     - 7b19b35
     - the 256x128 derivative's closing run: ``make sram128-signoff SIGNOFF_FLAGS=--record``, clean clone beside the project, its layout from synthesis to GDS (the same DEF as run x5), its own checks, sign-off and cell report: SIGNOFF PASS (29 passed, its planted fault caught, the record not applicable), power 53.694 mW, 61,186 placed cells against 61,500
     - +56.9
     - 0
     - +6.6
     - 0
     - 0
     - 8,710.1 (61,186 cells)
     - ``mend.rst``, ``signoff-b3-summary.txt``, ``cells-b3-sram128.rst``
   * - ci4
     - 7b19b35
     - CI (``.ci/run`` with an empty HOME, clean clone beside the project, beside run b3): passed in 1,080 s
     -
     -
     -
     -
     -
     -
     - ``mend.rst``
   * - r10
     - 839a895
     - release 1.9's release run: ``make signoff SIGNOFF_FLAGS=--release``, clean clone beside the project, every configuration from synthesis to GDS with its own checks, sign-off, cell report and hand-off views: SIGNOFF PASS for release 1.1 (29 passed), the 850 MHz block, the grade and the narrow derivative (30 passed each, the record passing); the 256x128 derivative's run was killed by the out-of-memory killer beside the narrow derivative's run and the grade's views, and its ``make sram128-run`` and ``make sram128-handoff`` were run again by hand in the same clone: SIGNOFF PASS (30 passed); every DEF as in runs b2 and b3
     - +56.9 (850 MHz), +2.6 (1 GHz), +56.9 (256x128), +53.2 (narrow)
     - 0
     - +6.1, +7.4, +6.6, +5.9
     - 0
     - 0
     - 8,488.6, 8,996.7, 8,710.1, 8,647.0
     - ``signoff-r10-summary.txt``
   * - j1
     - 3d7f376 and the second mend, scratch
     - the bench's ``clear_rejoin`` and ``fabric_reset_fast`` built with Verilator on release 1.9's RTL, on the mend's, and with the planted faults ``mend/fault_clear.patch`` and ``mend/fault_checks.patch``: ``fabric_reset_fast`` fails before the mend and passes after it, ``clear_rejoin`` passes on both and fails with the fault; the 12 runs of the 850 MHz block's bench pass
     -
     -
     -
     -
     -
     -
     - ``rejoin.rst``
   * - j2
     - working tree with 029498a's patches
     - ``make ci`` in the working tree: the design, bench, coverage and mutant checks of every configuration with the new tests (30 of 30, 19 of 20 mutants; 100% lines, 99.5% branches), and synthesis of every configuration byte for byte as release 1.9's
     -
     -
     -
     -
     -
     -
     - ``rejoin.rst``
   * - ci5
     - 029498a
     - CI's ``.ci/run`` from a clean clone with an empty HOME, beside the release run r11: passed in 1,210 s
     -
     -
     -
     -
     -
     -
     - ``rejoin.rst``
   * - r11
     - 029498a
     - release 1.10's release run: ``make signoff SIGNOFF_FLAGS=--release``, clean clone beside the project, every configuration from synthesis to GDS with its own checks, sign-off, cell report and hand-off views (184 minutes): SIGNOFF PASS for release 1.1 (29 passed), the 850 MHz block, the grade and both derivatives (30 passed each, the record passing, the 850 MHz block's four planted faults caught); every DEF as in runs b2, b3 and r10
     - +56.9 (850 MHz), +2.6 (1 GHz), +56.9 (256x128), +53.2 (narrow)
     - 0
     - +6.1, +7.4, +6.6, +5.9
     - 0
     - 0
     - 8,488.6, 8,996.7, 8,710.1, 8,647.0
     - ``signoff-r11-summary.txt``
   * - ci6
     - 4b50ce2
     - CI's ``.ci/run`` from a clean clone with an empty HOME, alone: passed in 977 s
     -
     -
     -
     -
     -
     -
     - ``rejoin.rst``
   * - y1
     - d357276, working tree
     - the 850 MHz block's layout built again as release 1.10's (DEF d12afb8f) and judged by ``signoff --only electrical`` (PASS: its slew items judge the data limit only) and by the own clock slew check on sign-off's parasitics (FAIL, 42.6 ps at ``core_clk_repeater_2_1_1/A``) and on the router's (38.0 ps); the router's extraction unchanged by a via resistance on the cut layers, OpenROAD's with the kit's via resistance equal to sign-off's
     -
     -
     -
     -
     -
     -
     - ``clock-slew.rst``
   * - y2
     - d357276, scratch copy
     - two clock nets routed again under double width and spacing on M6 and M7: no router violation, the far pin below 36.1 ps on parasitics that price the vias
     -
     -
     -
     -
     -
     -
     - ``clock-slew.rst``
   * - y3
     - b458dd2 but comments
     - own clock slew check with the new extraction on the unmended ECO database of the 850 MHz block: FAIL, 42.6 ps, one pin over
     -
     -
     -
     -
     -
     -
     - ``clock-slew.rst``
   * - y4
     - b458dd2 but comments
     - ``make base2-signoff SIGNOFF_FLAGS=--record``: the clock slew mend rerouted one net (DEF d45e9d7f); SIGNOFF PASS are_top-base2, 29 passed, four planted faults caught; own clock slew 39.2 ps SS, 30.5 ps FF; its rows of ``signoff.csv``
     - +52.0
     - 0
     - +6.1
     - 0
     - 0
     - 8,488.6
     - ``clock-slew.rst``
   * - y5
     - b458dd2 but comments
     - own checks of release 1.1, the grade and both derivatives on the new extraction, DEFs as release 1.10's: all passing
     -
     -
     -
     -
     -
     -
     - ``clock-slew.rst``
   * - y6
     - working tree, scratch copy
     - the clock slew mend with one planted router violation in the router's report: stopped
     -
     -
     -
     -
     -
     -
     - ``clock-slew.rst``
   * - y7
     - working tree, scratch copy
     - the via helper given a settings file with no via layer: stopped
     -
     -
     -
     -
     -
     -
     - ``clock-slew.rst``
   * - y8
     - b458dd2 but comments
     - hand-off SPEF of the mended 850 MHz block for SS (the hand-off target) and the same extraction of the unmended ECO database, read by the own session: worst clock pin 38.03 ps (39.2 on sign-off's extraction); the rerouted net's far pin 31.30 ps after and 32.80 ps before the mend (30.88 and 42.57 on sign-off's)
     -
     -
     -
     -
     -
     -
     - ``clock-slew.rst``
   * - ci7
     - b458dd2
     - CI's ``.ci/run`` from a clean clone with an empty HOME, beside the release run r12: passed in 748 s
     -
     -
     -
     -
     -
     -
     - ``clock-slew.rst``
   * - r12
     - b458dd2
     - release 1.11's release run: ``make signoff SIGNOFF_FLAGS=--release``, clean clone beside the project, every configuration from synthesis to GDS with its own checks, sign-off, cell report and hand-off views (119 minutes): SIGNOFF PASS for release 1.1 (29 passed), the 850 MHz block, the grade and both derivatives (30 passed each, the record passing, the 850 MHz block's four planted faults caught); the 850 MHz block's DEF as run y4's (d45e9d7f), the others as in run r11
     - +52.0 (850 MHz), +2.6 (1 GHz), +56.9 (256x128), +53.2 (narrow)
     - 0
     - +6.1, +7.4, +6.6, +5.9
     - 0
     - 0
     - 8,488.6, 8,996.7, 8,710.1, 8,647.0
     - ``signoff-r12-summary.txt``
   * - ci8
     - 28c6206
     - CI's ``.ci/run`` from a clean clone with an empty HOME, alone: passed in 642 s
     -
     -
     -
     -
     -
     -
     - ``clock-slew.rst``

``signoff.csv`` is written by ``make signoff SIGNOFF_FLAGS=--record`` (run
b2, the closing run of release 1.8), with rows for ``are_top``,
``are_top-base2``, ``are_top_1ghz`` and ``are_top_narrow``, and the rows
of ``are_top_sram128`` by ``make sram128-signoff SIGNOFF_FLAGS=--record``
(run b3), and later runs are compared with it; the rows of
``are_top-base2`` are run y4's, after the clock slew mend of release 1.11. The rows of
``are_top-eco1`` and ``are_top_1ghz-eco2`` are run h5's, from the ECO
stages that release 1.8 no longer builds. The
``signoff-*-summary.txt`` files hold the check lines of those runs' logs, and
``cells-*.rst`` are the cell reports of runs f6 (``cells-1.0.rst``), g3, g4,
h1 (the ECO's layout), h2 (the 1 GHz grade's layout), h3 (the grade's
base with spares), h4 (the derivative with 256x128 SRAMs), h5 (the
derivative in the narrower outline) and b2 (release 1.8's four delivered
layouts).
