Release history
===============

Twelve releases of ``are_top`` have been made. Releases 1.0 to 1.7 and
1.9 to 1.11 are each a commit whose release run, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout beside the project, gave
SIGNOFF PASS with the lock and the record passing, and whose own checks and
integration checks passed in the same run. Release 1.8's closing run,
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout, signed off
four of its five configurations, the 256x128 derivative missed its power
and cell area goals, and it had no release run. From release 1.3 on the
block comes in two speed grades, 850 MHz and 1 GHz, release 1.5 adds the
derivative with 256x128 ingress SRAMs, and release 1.6 the derivative in a
narrower outline. Release 1.7 changes documents, records and the way the
flow's settings and make targets are written, and no layout. Release 1.8
mends three faults of the sources and lays out every delivered
configuration anew, release 1.9 lays out the 256x128 derivative again so
that it meets its goals, release 1.10 mends two more faults of the sources
with no change of any netlist, and release 1.11, the current one, routes
one clock net of the 850 MHz block again to keep its clock transition
within the limit at SS.

=======  =======  ===========  ============  ==========================================
Release  Commit   Release run  Closing run   Content
=======  =======  ===========  ============  ==========================================
1.11     b458dd2  r12          y4, 850 MHz   release 1.10 with the 850 MHz block's
                               block only      clock slew mend and own checks on
                                               parasitics that price the vias (below
                                               and ``runs/clock-slew.rst``)
1.10     029498a  r11          none (r10's   release 1.9 with one rule for a cleared
                               record)         child and the crossings' checks at a
                                               fabric reset, the same netlists (below
                                               and ``runs/rejoin.rst``)
1.9      839a895  r10          b3 (7b19b35)  release 1.8 with the 256x128 derivative
                                               laid out again to its goals (below and
                                               ``runs/mend.rst``)
1.8      a6fddea  none         b2 (c14e981)  the mend of held rows, ``CLEAR`` and the
                                               crossings' resets, every delivered
                                               configuration laid out anew, the 256x128
                                               derivative not signed off (below and
                                               ``runs/mend.rst``)
1.7      477d58d  r9           none (h5's    release 1.6's layouts and views with the
                               record)         short README and the settings written once
                                               (below)
1.6      50ab110  r8           h5 (d3e8250)  release 1.5 and the derivative in a narrower
                                               outline (below and ``runs/narrow.rst``)
1.5      2ddebda  r7           h4 (e5ddc5f)  release 1.4 and the derivative with 256x128
                                               ingress SRAMs (below and
                                               ``runs/sram128.rst``)
1.4      0cb4f8a  r6           h3 (d4c6f0f)  release 1.2 and the 1 GHz grade with spare
                                               cells and metal-only ECO 2 (below and
                                               ``runs/eco-2.rst``)
1.3      e36342c  r5           h2 (836a0b5)  release 1.2 and its 1 GHz grade without spare
                                               cells (below and ``runs/grade-1ghz.rst``)
1.2      78f18ed  r4           h1 (55346c2)  functional ECO 1 on release 1.1's layout
                                               (below and ``runs/eco-1.rst``)
1.1      932be3b  r3           g5 (633fd29)  area and power recovery on the same RTL
1.0      a2a3ab9  r1           f6 (040b1ff)  first release
=======  =======  ===========  ============  ==========================================

Releases 1.0 and 1.1 have the same RTL, outline, locked limits and testbench. The
RTL was frozen at commit 730bc21 and changed once, for routing, in commit
5e11851 (the per-quad bank select). The README at the commit that recorded
each release run (55b4931 for release 1.0, 429968f for release 1.1) gives the
release as it stood then, and each run is a row of
`Runs <../runs/README.rst>`__.

Rebuilding a release
--------------------

Check out the release commit in a clean folder beside the project, so that
the sign-off command finds the locked limits for its lock check, and run::

  make signoff SIGNOFF_FLAGS=--release

The target builds the layout from the committed files, runs the own checks,
the sign-off command with its release bars and then ``make handoff``, which
writes the views for the switch top to ``build/handoff`` and runs the two
integration checks. At release 1.1 it also runs the cell report
(``make cell-report``) after the sign-off command. Run r1 took 32 minutes
and gave every figure of its closing run f6, and run r3 took 22 minutes and
built the layout of its closing run g5 again, DEF byte for byte.

Targets
-------

Release 1.0's figures are those of run f6, whose layout files the release
commit did not change. Release 1.1's are those of run g5, whose layout is
that of runs g4 and r3 byte for byte. The check lines of these runs are in
``runs/signoff-f6-summary.txt``, ``runs/signoff-r1-summary.txt``,
``runs/signoff-g5-summary.txt`` and ``runs/signoff-r3-summary.txt``, and
the figures of run g5 are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
     - Release 1.1
   * - Core clock at SS, setup slack
     - 1176.5 ps period, 35 ps uncertainty, aging derates
     - +69.4 ps func, +765.0 ps shift
     - +54.9 ps func, +773.1 ps shift
   * - Hold slack, FF and SS
     - 8 ps uncertainty
     - +7.5 ps FF, +20.5 ps SS
     - +7.0 ps FF, +17.9 ps SS (SS with the aging derate)
   * - Core-domain skew
     - 80 ps
     - 38.9 ps SS, 25.3 ps FF (own check), 35.8 ps (sign-off)
     - 63.6 ps SS, 44.4 ps FF (own check, with the SRAMs clocked up to
       58 ps ahead on purpose), 48.8 and 32.8 ps over the registers alone,
       44.7 ps (sign-off)
   * - Clock transition at every tree pin, every corner and mode
     - 40 ps
     - 34.5 ps SS, 29.4 ps FF
     - 35.9 ps SS, 27.6 ps FF
   * - Clock trunk on M6 and M7
     - 95%
     - 97.44% ``core_clk``, 97.76% ``fab_clk``
     - 96.60% ``core_clk``, 98.32% ``fab_clk``
   * - SLVT share of cells
     - 28%
     - 3.55%
     - 5.78%
   * - Static IR drop per rail
     - 2%
     - 1.40% VDD, 1.47% VSS
     - 1.36% VDD, 1.43% VSS (the block's own, to which the top's share adds)
   * - Throughput, result_cycles x lanes - 64 x result_rows
     - 0 or less
     - -232
     - -232
   * - Port budgets, uncertainty, derates
     - as the specification
     - sdc, constrained and clocks checks PASS, port registers within
       23.6 ps of the mean
     - sdc, constrained and clocks checks PASS, port registers within
       30.4 ps of the mean
   * - Outline
     - 1.5:1 at 52% starting utilization
     - die 306.18 x 204.12 um (62,497 um2)
     - unchanged
   * - Pass-through latency
     - exactly 2 cycles
     - 2 (bench, and the gate-level check of two abutted copies, also
       across core resets)
     - 2 (the same checks)
   * - Global route before detailed routing
     - no overflow
     - 0, and 0 violations after detailed routing
     - 0, and 0 violations after detailed routing
   * - Data transition
     - 80 ps
     - met
     - worst 75.0 ps at SS (a repair buffer), the hop's worst piece 74.5 ps
   * - Size
     - about 50,000 instances, 10 macros
     - 36,441 cells at synthesis, 76,208 placed
     - 36,441 cells at synthesis, 58,125 placed
   * - Mutants caught
     - 85% overall, 70% control
     - 30 of 30, 19 of 20 (the survivor is proved equivalent by
       ``make proofs``)
     - the same
   * - Coverage
     - 90% lines and branches
     - 100% lines, 99.5% branches
     - the same
   * - DRC, LVS
     - no class beyond a stock block's
     - PASS
     - PASS

Release 1.11
------------

Release 1.11 is release 1.10 with the 850 MHz block's clock transition
kept within 40 ps at SS (``runs/clock-slew.rst``). Judged against the SDC's
clock-path limit on sign-off's extraction, which prices the vias'
resistance, ``core_clk_repeater_2_1_1/A`` read 42.6 ps at SS in ``func``
and ``shift``. Sign-off here judges clock transition only at TT and at
register clock pins, and the own check had read 38.0 ps on the router's
extraction, which leaves the vias out. Two changes:

- The own checks' parasitics come from OpenROAD's extractor, run on the
  DEF with the kit's via resistance on each cut layer; they equal sign-off's
  extraction's. The own clock slew, skew and hold checks of every layout
  read them, and on the unmended layout the clock slew check fails.
- The 850 MHz block's flow ends with a clock slew mend after the ECO round:
  each clock net that reaches a pin over the limit on those parasitics is
  routed again under double width and spacing on M6 and M7. It rerouted
  ``core_clk_trunk_2_net``, and the router laid 50 other nets' wires anew
  around it; no cell changed or moved. The pin reads 30.9 ps, the block's
  worst clock pin 39.2 ps (a clock gate's, on a leaf net).

The netlist, the abstract and the other four layouts are release 1.10's.
Run y4, ``make base2-signoff SIGNOFF_FLAGS=--record`` in the working tree
with b458dd2's files but for comments, gave "SIGNOFF PASS are_top-base2: 29 passed" with its
four planted faults caught (setup +52.0 ps at SS, hold +6.1 ps at FF,
power 52.54 mW) and wrote its rows of the record. CI's run ci7 at b458dd2
(clean clone, empty HOME) passed in 748 s.

Release 1.11 is commit b458dd2; the commits after it change comments and
documents only. Its release run r12, ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout beside the project at b458dd2 (119 minutes, with CI's
run ci7 beside it for its first 12), built release 1.1's, the grade's and
both derivatives' layouts as release 1.10 (DEF sha256: release 1.1
503f2623, grade 8326a790, 256x128 d8b51298, narrow d4d3a156) and the 850
MHz block's as run y4 (d45e9d7f), and gave "SIGNOFF PASS are_top: 29
passed", "SIGNOFF PASS are_top-base2: 30 passed", "SIGNOFF PASS
are_top_1ghz: 30 passed", "SIGNOFF PASS are_top_narrow: 30 passed" and
"SIGNOFF PASS are_top_sram128: 30 passed", with the lock and the record
passing, the 850 MHz block's four planted faults caught, and every own and
hand-off check passing (``runs/signoff-r12-summary.txt``).

====  ===================  ========================  ==============================================
Run   Commit               Kind                      Verdict
====  ===================  ========================  ==============================================
y1    d357276              diagnosis                 the pin at 42.6 ps on sign-off's parasitics,
                                                     38.0 ps on the router's
y3    b458dd2's files      own check, unmended       FAIL at 42.6 ps
y4    b458dd2's files      850 MHz block             SIGNOFF PASS, 29 passed; record written
                           (``--record``)
y5    b458dd2's files      own checks, other four    all passing
ci7   b458dd2              CI                        passed in 748 s
r12   b458dd2              release (``--release``)   SIGNOFF PASS in all five; the 850 MHz block's
                                                     DEF as y4's, the others as r11's
====  ===================  ========================  ==============================================

Release 1.10
------------

Release 1.10 is release 1.9 with a second mend of two faults that every
delivered configuration shares (``runs/rejoin.rst``):

- A clear reaches the core within 100 core cycles of the write, in a cycle
  that no port shows, and a round of the slot that another member opened in
  that time expected the cleared child or not by that cycle, so a child that
  followed release 1.9's rule could have its rows of two rounds summed. The
  link carries no round number, so the engine cannot decide this; the
  specification and the interface now give one rule, under which the
  engine, unchanged, sums no two rounds: in each slot where the child is
  lost no round opens from the write until 100 core cycles after it, and
  then all members start the slot's next round at row 0.
- The crossings' assertions were off only while their own side was in the
  fabric reset, and fired when a fabric clock faster than the core clock put
  the fabric side in reset first. They are now off while either side is in
  it, and a fabric reset must last at least 4 cycles of each clock, so that
  the two sides' resets overlap at every ratio of the clocks.

The second mend is a patch set after the first (``mend/rtl2.patch``,
``mend/tb2.patch``). The bench gains ``clear_rejoin``, the test of the
cleared child's rule that replaces the two inputs that the rule now forbids,
and ``fabric_reset_fast``, which fails on release 1.9's RTL and passes with
the mend; the 850 MHz block's sign-off gains the planted fault
``mend/fault_checks.patch``. The assertions are simulation only, and
synthesis of the mended copies gave release 1.9's netlists byte for byte,
so no configuration is laid out for it and the record of runs b2 and b3
stands. ``make ci`` in the working tree with the patches of 029498a (run
j2) passed, with the mutant and coverage figures of run ci3, and CI's run
ci5 at 029498a (clean clone, empty HOME) passed in 1,210 s.

Release 1.10 is commit 029498a. Its release run r11, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout beside the project at
029498a (184 minutes, with CI's run ci5 beside it for 20 of them), built every
layout as runs b2, b3 and r10 had (DEF sha256: release 1.1 503f2623, 850
MHz block d12afb8f, grade 8326a790, 256x128 d8b51298, narrow d4d3a156) and
gave "SIGNOFF PASS are_top: 29 passed", "SIGNOFF PASS are_top-base2: 30
passed", "SIGNOFF PASS are_top_1ghz: 30 passed", "SIGNOFF PASS
are_top_narrow: 30 passed" and "SIGNOFF PASS are_top_sram128: 30 passed",
with the lock and the record passing, the 850 MHz block's four planted
faults caught, and every own and hand-off check passing
(``runs/signoff-r11-summary.txt``).

====  ===================  ========================  ==============================================
Run   Commit               Kind                      Verdict
====  ===================  ========================  ==============================================
j1    3d7f376, scratch     bench, before and after   ``fabric_reset_fast`` fails before the mend and
                           the mend                  passes after it; ``clear_rejoin`` passes on
                                                     both and fails with a planted fault
j2    029498a's patches,   ``make ci``               passed, synthesis as release 1.9's
      working tree
ci5   029498a              CI                        passed in 1,210 s
r11   029498a              release (``--release``)   SIGNOFF PASS in all five, every DEF as in r10
====  ===================  ========================  ==============================================

Release 1.9
-----------

Release 1.9 is release 1.8 with the 256x128 derivative laid out again, so
that it meets its goals; its sources, the other layouts and their views are
release 1.8's (``runs/mend.rst``, section "The 256x128 derivative's
layout"). Two settings of the derivative's layout changed:

- After placement it takes release 1.1's repair of failing paths in place
  of release 1.5's repair of all cells. On the mended sources that repair
  had sized 16,580 cells for 26 failing endpoints and put the derivative
  over its power and cell-area goals and its cell cap (run b2); the repair
  of failing paths closes them with 22 cells changed.
- A macro gate that placement leaves farther than 45 um from its halves'
  clock pins moves to their middle, where it climbs the trunk beside them,
  in place of a repeater ahead of each half's buffer. The clock tree stage
  takes it as the setting ``macro_gate_to_pins``, which is off in the other
  layouts, so their stages are unchanged.

Its closing run b3, ``make sram128-signoff SIGNOFF_FLAGS=--record`` from a
clean checkout beside the project at commit 7b19b35, gave "SIGNOFF PASS
are_top_sram128: 29 passed", with its planted fault caught: power
53.694 mW against 54.0, cell area 8,710.1 um2 against 8,900, setup
+56.9 ps at SS, hold +6.6 ps at FF, and 61,186 placed cells against the cap
of 61,500 in its cell report. It wrote the derivative's rows of the record;
the other rows are run b2's. CI's run ci4 at 7b19b35 passed (1,080 s,
beside run b3).

Release 1.9 is commit 839a895, which holds run b3's record. Its release
run r10, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
beside the project at 839a895, built every layout as runs b2 and b3 had
(DEF sha256: release 1.1 503f2623, 850 MHz block d12afb8f, grade 8326a790,
256x128 d8b51298, narrow d4d3a156) and gave "SIGNOFF PASS are_top: 29
passed", "SIGNOFF PASS are_top-base2: 30 passed", "SIGNOFF PASS
are_top_1ghz: 30 passed" and "SIGNOFF PASS are_top_narrow: 30 passed",
with the lock and the record passing and every own and hand-off check
passing. The 256x128 derivative's sign-off run in it was killed by the
kernel's out-of-memory killer after its rtl check, while the narrow
derivative's sign-off run and the grade's hand-off views shared the
machine, so its cell report and hand-off views failed for want of its power
table and IR logs, and make ended with an error after 166 minutes. Its two
targets were run again by hand in the same clone, ``make sram128-run
SIGNOFF_FLAGS=--release`` (43 minutes) and ``make sram128-handoff``: "SIGNOFF
PASS are_top_sram128: 30 passed", the record passing, 61,186 placed cells
against 61,500, and every hand-off check passing
(``runs/signoff-r10-summary.txt``).

====  ===================  ========================  ==============================================
Run   Commit               Kind                      Verdict
====  ===================  ========================  ==============================================
x1-4  6256f9c, scratch     trials of the derivative  the settings of run x5 chosen (``runs/mend.rst``)
x5    7b19b35              working tree              61,186 placed cells, 8,710.1 um2
b3    7b19b35              closing (``--record``,    SIGNOFF PASS, 29 passed
                           the derivative)
ci4   7b19b35              CI                        passed in 1,080 s
r10   839a895              release (``--release``)   SIGNOFF PASS in all five; the derivative's run
                                                     again by hand after an out-of-memory kill
====  ===================  ========================  ==============================================

Release 1.8
-----------

Release 1.8 mends three faults of the sources that every delivered
configuration shares, ECO 1's ingress, tracker and crossings
(``runs/mend.rst``):

- A row held by case 6 or 7 of the judging table was judged again whenever
  the position or the mask changed, so a ``CLEAR`` of a child one round
  ahead let its next round into the open one, and a child added to the mask
  for a moment had its held row dropped with its error bit while the slot
  was still in FILL. The ingress now keeps such a row held, unjudged, until
  its slot is IDLE.
- ``CLEAR[c]`` reset child ``c`` in every slot, also where the engine knew
  its place (complete in an open round, or late and owing rows), and the
  engine then summed two rounds. It now acts only where the child is lost.
- The crossings reset each side of their handshakes with its own domain, so
  after a core reset alone the status crossing loaded its held word under a
  pending capture and ran at three times its rate for good. The fabric reset
  now resets both sides of both handshakes, and the core reset neither.

The mend is a patch set on ECO 1's copy of the sources (``mend/``), with a
test of the bench for each of the five inputs that showed a fault, tests
for the two mutants that survived its first draw, and the model's rules.
It adds registers, which no metal change can carry, so the 850 MHz block
(``are_top-base2``, release 1.1's settings, pins and straps), the 1 GHz
grade (from ECO 2's copy, so that ECO 2's change is in its base) and both
derivatives were laid out anew. ECO 1's and ECO 2's stages are no longer
built. Two faults of the flow came to light on the new layouts and were
mended: the detailed placement's stage that takes back repeater trees
counted a clock inverter (CKINVDC) as a buffer, which inverted two
registers' data in the 256x128 derivative and which sign-off's equivalence
check found, and the grade's child link valid inputs missed the input clock
gates by 9.9 ps behind chains of slew repair buffers, which the grade's ECO
round now fans out from the chain's root. The documents also gained the
recommended time-out limit for a parent slower than 8 cycles a row and ten
clarifications of the interface and specification.

Release 1.8 is commit a6fddea. Its closing run b2, ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout beside the project at
commit c14e981, which a6fddea keeps but for two new tests of the bench, gave
"SIGNOFF PASS are_top: 28 passed", "SIGNOFF PASS are_top-base2:
29 passed", "SIGNOFF PASS are_top_1ghz: 29 passed" and
"SIGNOFF PASS are_top_narrow: 29 passed", with the mend's three
planted faults caught in the 850 MHz block's run and those of the grade and
the narrow derivative in theirs, and every own and hand-off check of these
passing. The 256x128 derivative's run gave "SIGNOFF FAIL are_top_sram128
(not signed off): 28 passed; failed: goals": its power read
54.001 mW against at most 54.0 and its cell area 8,926.4 um2 against at most
8,900, and its cell report counted 62,123 placed cells against its
cap of 61,500, while its planted fault was caught and every other check
passed. So the 256x128 derivative of release 1.8 is not signed off. The run
took 216 minutes, much of it beside CI runs and a sign-off run of
the working tree; its make was stopped after its first phase and the rest
was run by hand with the same targets, so that the derivatives' sign-offs
ran beside the 850 MHz block's (``runs/signoff-b2-summary.txt``). Release
1.1's layout came out as release 1.7's byte for byte (DEF sha256
503f2623...), and the working tree's run b1 had built every other layout as
run b2 did. CI's run ci3 at a6fddea passed with the two new tests, and its
mutants caught 30 of 30 and 19 of 20 in the 850 MHz block's, the grade's and
the 256x128 derivative's sources. No run with ``--release`` followed: the
sign-off command takes it only against a committed record, which run b2
wrote.

====  ===================  ========================  ==============================================
Run   Commit               Kind                      Verdict
====  ===================  ========================  ==============================================
b1    3a45d7f to 25b2908   working tree              the 850 MHz block SIGNOFF PASS; a fault of the
                                                     flow in the 256x128 derivative and the grade's
                                                     setup class found and mended
b2    c14e981              closing (``--record``)    SIGNOFF PASS in four; the 256x128
                                                     derivative FAIL on its power and cell
                                                     area goals
ci3   a6fddea              CI                        passed; mutants 30 of 30, 19 of 20
====  ===================  ========================  ==============================================

Release 1.7
-----------

Release 1.7 is release 1.6 with the hand-off in the form that chip
integration reads first, and no layout changed:

- The README is in its short form: what the design is, one small picture of
  release 1.2's routed block (``make picture``), the table of targets
  against measured results, the make targets of each configuration, what is
  closed and what is open, and the pointer to the tools. The descriptions of
  the grade and the derivatives, with their pictures, are on the page
  :doc:`configurations`, and the narrative of release 1.6 is above.
- Every id of the design review names one row: release 1.4's rows are C1
  to C8 (they were S1 to S8, and the second review's five rows are S1 to S5), and
  release 1.6's are W1 to W9 (they were N1 to N9, as were nine of release
  1.1's).
- The spare kit, its tie cells, grid and reach are written once, in
  ``flow/spare_kit.tcl``, which the settings of the 1 GHz grade and both
  derivatives source where each wrote them out before. The targets of the
  grade and the two derivatives come from one pattern,
  ``make/configuration.mk``, under their old names.
- Run f6's sign-off summary leaves out the lock check's line, which named a
  folder outside the project; the record says that the lock check had
  nothing to compare in that run.

In the working tree, run a1 built the layouts of the grade, ECO 2 and both
derivatives with the new settings and make files: their DEF, netlists,
SPEF and every other file of their flow and synthesis folders came out as
release 1.6's release run r8 wrote them (162 files, sha256 compared), and so
did the hand-off views.

Release 1.7 is commit 477d58d. Its figures and record are release 1.6's, so
no closing run came first: the release run checked its figures against
``runs/signoff.csv`` of run h5. The release run r9, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout beside the project at that
commit, gave "SIGNOFF PASS are_top: 29 passed", "SIGNOFF PASS are_top-eco1:
31 passed", "SIGNOFF PASS are_top_1ghz: 29 passed", "SIGNOFF PASS
are_top_1ghz-eco2: 31 passed", "SIGNOFF PASS are_top_sram128: 30 passed" and
"SIGNOFF PASS are_top_narrow: 30 passed", with the lock and the record
passing in each, the faults of ECO 2 and of both derivatives caught and
every own and hand-off check passing, in 130 minutes
(``runs/signoff-r9-summary.txt``). Its six layouts are release 1.6's byte
for byte (DEF sha256 503f2623..., dffa7912..., 76161400..., d6aadae0...,
f60e49a2... and 077d39ef...), and 337 files of its flow, synthesis and hand-
off folders, 86 of them hand-off views, are those of run r8 by sha256; the
GDS files, whose headers carry the merge's time stamps, were not compared by
checksum.

====  =======  =====================  ====================================================
Run   Commit   Kind                   Verdict
====  =======  =====================  ====================================================
a1    c84610e  working tree           layouts and hand-off views as run r8's
r9    477d58d  release                SIGNOFF PASS, 29, 31, 29, 31, 30 and 30 passed
====  =======  =====================  ====================================================

Release 1.6
-----------

Release 1.6 is release 1.5, unchanged, and the derivative
``are_top_narrow``: release 1.2, ECO 1 included, laid out anew at 850 MHz
in an outline of 275.508 x 204.12 um for the switch's narrower slot, with
spare cells in its base. It keeps release 1.2's height, pass-through pins
and M9 strap pattern, so that it abuts release 1.2's copies in a row, and
its child links, parent port, AHB-Lite, scan, clocks and resets move along
the shorter south and north edges (the specification's section "Derivative
in a narrower outline", and the run record
`The derivative in a narrower outline <../runs/narrow.rst>`__).

Release 1.6 is commit 50ab110. The closing run h5, ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout beside the project at commit
d3e8250, gave "SIGNOFF PASS are_top: 28 passed" for release 1.1's
configuration, whose layout is the start of ECO 1, "SIGNOFF PASS
are_top-eco1: 30 passed" for release 1.2, "SIGNOFF PASS are_top_1ghz: 28
passed" for the grade's base with spares, "SIGNOFF PASS are_top_1ghz-eco2:
30 passed" for ECO 2, "SIGNOFF PASS are_top_sram128: 29 passed" and
"SIGNOFF PASS are_top_narrow: 29 passed" for the derivatives, with every own
check and every hand-off check passing, and wrote ``runs/signoff.csv`` with
rows for the six, in 128 minutes. The five layouts of release 1.5 are run
h4's byte for byte (DEF sha256 503f2623..., dffa7912..., 76161400...,
d6aadae0... and f60e49a2...), and the narrow derivative's is run n2's
(077d39ef...). The release run r8, ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout beside the project at commit 50ab110, built the six
layouts of run h5 byte for byte and gave "SIGNOFF PASS are_top: 29 passed",
"SIGNOFF PASS are_top-eco1: 31 passed", "SIGNOFF PASS are_top_1ghz: 29
passed", "SIGNOFF PASS are_top_1ghz-eco2: 31 passed", "SIGNOFF PASS
are_top_sram128: 30 passed" and "SIGNOFF PASS are_top_narrow: 30 passed",
with the lock and the record passing in each, the faults of ECO 2 and of
both derivatives caught and every own and hand-off check passing, in 130
minutes. The check lines are in ``runs/signoff-h5-summary.txt`` and
``runs/signoff-r8-summary.txt``, and the derivative's cell report in
``runs/cells-h5-narrow.rst``.

====  =======  =====================  ====================================================
Run   Commit   Kind                   Verdict
====  =======  =====================  ====================================================
h5    d3e8250  closing, ``--record``  SIGNOFF PASS, 28, 30, 28, 30, 29 and 29 passed
r8    50ab110  release                SIGNOFF PASS, 29, 31, 29, 31, 30 and 30 passed
====  =======  =====================  ====================================================

The derivative's figures at release 1.6 (run h5), against its limits:

==========================================  ===================  ==========================
Target                                      Limit                Derivative in the
                                                                 narrower outline
==========================================  ===================  ==========================
Outline                                     at most 56,247.7     275.508 x 204.12 um
                                            um2 at 204.12 um     (56,236.7 um2)
Setup slack at SS, ``func`` and ``shift``   +35 ps and 0         +53.0 and +779.7 ps
Hold slack at FF and SS                     0                    +7.5 and +22.2 ps (own
                                                                 check +10.1 and +23.0 ps)
FF hold endpoints under 5 ps                reported             0 (0 under 10 ps)
Core skew, own check SS and FF              80 ps                54.0 and 39.5 ps (31.4 ps
                                                                 by sign-off)
Clock transition, SS and FF                 40 ps                37.3 and 29.0 ps
Clock trunk on M6 and M7                    95%                  96.95% and 98.47%
SLVT share                                  28%                  4.74%
Static IR drop, VDD and VSS                 2%                   1.41% and 1.58%
Data transition                             80 ps                73.4 ps
Placed standard cells (own cell report)     61,500               60,901
Cell area (``cell_area_um2``)               8,900 um2            8,650.7 um2
Power at the workload (``power_mw``)        54.0 mW              52.11 mW, with release
                                                                 1.1's macro addition
Spare cells (own spare check)               every kind within    1,309 in 77 clusters,
                                            25 um of every       every kind within 22.1 um
                                            register
Wire length                                 reported             722,404 um
==========================================  ===================  ==========================

Its open items at release 1.6: 599 placed cells are left under the cap;
seven of its ten macros did not climb the trunk, since the climb keeps the
balance's 30 ps, so 1,295 hold cells pad the macros' inputs (release 1.2:
917); its outline departs from the main block's rule (aspect 1.35, start at
58.03%), forced by the slot (design review row W1); and its bench, coverage
and mutants are ECO 1's configuration's, which its landing checks do not
run again.

Release 1.5
-----------

Release 1.5 is release 1.4, unchanged, and the derivative
``are_top_sram128``: release 1.2 with each child's 256x256 buffer in two
``fakeram_256x128`` halves, one for bits 127:0 and one for bits 255:128 on
the same clock, enable, address and write, laid out anew at 850 MHz with
spare cells in its base. It has release 1.2's function, ports, registers,
bench and throughput, and drops into release 1.2's place in the switch top
with the same outline, pins and M9 straps (the specification's section
"Derivative with 256x128 ingress SRAMs", and the run record
`The derivative with 256x128 SRAMs <../runs/sram128.rst>`__).

Release 1.5 is commit 2ddebda. Its release run r7 gave "SIGNOFF PASS
are_top: 29 passed", "SIGNOFF PASS are_top-eco1: 31 passed", "SIGNOFF PASS
are_top_1ghz: 29 passed", "SIGNOFF PASS are_top_1ghz-eco2: 31 passed" and
"SIGNOFF PASS are_top_sram128: 30 passed", with the lock and the record
passing in each, the faults of ECO 2 and of the derivative caught and every
own and hand-off check passing, in 125 minutes. It built the five layouts
of the closing run h4 byte for byte, and the four of release 1.4 are those
of run h3. The check lines are in ``runs/signoff-h4-summary.txt`` and
``runs/signoff-r7-summary.txt``, and the derivative's cell report in
``runs/cells-h4-sram128.rst``.

====  =======  =====================  ====================================================
Run   Commit   Kind                   Verdict
====  =======  =====================  ====================================================
h4    e5ddc5f  closing, ``--record``  SIGNOFF PASS, 28, 30, 28, 30 and 29 passed
r7    2ddebda  release                SIGNOFF PASS, 29, 31, 29, 31 and 30 passed
====  =======  =====================  ====================================================

The derivative's figures at release 1.5 (run h4), against its limits:

==========================================  ===================  ==========================
Target                                      Limit                Derivative with 256x128
                                                                 SRAMs
==========================================  ===================  ==========================
Setup slack at SS, ``func`` and ``shift``   +35 ps and 0         +62.6 and +764.0 ps
Hold slack at FF and SS                     0                    +3.5 and +18.8 ps (own
                                                                 check +7.9 and +22.1 ps)
FF hold endpoints under 5 ps                reported             0 (11 under 10 ps)
Core skew, own check SS and FF              80 ps                67.5 and 42.0 ps (32.8 ps
                                                                 by sign-off)
Clock transition, SS and FF                 40 ps                39.0 and 28.7 ps
Clock trunk on M6 and M7                    95%                  97.46% and 98.43%
SLVT share                                  28%                  3.98%
Static IR drop, VDD and VSS                 2%                   1.48% and 1.50%
Data transition                             80 ps                71.8 ps
Placed standard cells (own cell report)     61,500               61,412
Cell area (``cell_area_um2``)               8,900 um2            8,839.2 um2
Power at the workload (``power_mw``)        54.0 mW              53.67 mW, each half at
                                                                 1.5 mW (54.05 mW with
                                                                 release 1.1's macro
                                                                 addition)
Spare cells (own spare check)               every kind within    1,394 in 82 clusters,
                                            25 um of every       every kind within 22.8 um
                                            register
Wire length                                 reported             743,452 um
==========================================  ===================  ==========================

Its open items at release 1.5 stand: the power figure rests on the macro
addition, the clock transition (39.0 of 40 ps) and the placed cells (61,412
of 61,500) have thin margins, 994 hold cells pad the halves' write data
because the macros' gates climb the trunk unevenly, sign-off's FF hold
(+3.5 ps) is under 5 ps while the own check counts no endpoint there, and
the split first select level was not timed as a class of its own.

Release 1.4
-----------

Release 1.4 is release 1.2 at 850 MHz, unchanged, and the 1 GHz grade with
spare cells in its base and metal-only ECO 2 made with them (the
specification's sections "Speed grade at 1 GHz" and "Spare cells and
metal-only ECO 2", and the run record
`Spare cells and ECO 2 <../runs/eco-2.rst>`__). The base holds 1,095 spare
gates and 146 tie cells in 73 clusters beside the registers, and ECO 2
wires two of them in on M1 to M4 and V1 to V3, so that a ``TIMEOUT`` of 1
acts as 2.

Release 1.4 is commit 0cb4f8a. Its release run r6 gave "SIGNOFF PASS
are_top_1ghz: 29 passed", "SIGNOFF PASS are_top_1ghz-eco2: 31 passed",
"SIGNOFF PASS are_top: 29 passed" and "SIGNOFF PASS are_top-eco1: 31
passed", with the lock and the record passing in each, ECO 2's fault
caught and every own and hand-off check passing, in 89 minutes. It built
the four layouts of the closing run h3 byte for byte, and release 1.2's are
those of release 1.3. The check lines are in ``runs/signoff-h3-summary.txt``
and ``runs/signoff-r6-summary.txt``, and the grade's cell report in
``runs/cells-h3-1ghz.rst``.

====  =======  =====================  ====================================================
Run   Commit   Kind                   Verdict
====  =======  =====================  ====================================================
h3    d4c6f0f  closing, ``--record``  SIGNOFF PASS, 28, 30, 28 and 30 passed
r6    0cb4f8a  release                SIGNOFF PASS, 29, 31, 29 and 31 passed
====  =======  =====================  ====================================================

The grade's figures at release 1.4 (run h3), against its limits:

==========================================  ===================  ==========================
Target                                      Limit                1 GHz grade with ECO 2
==========================================  ===================  ==========================
Setup slack at SS, ``func`` and ``shift``   0                    +16.9 and +785.1 ps
Hold slack at FF and SS                     0                    +7.9 and +16.6 ps
FF hold endpoints under 5 ps                reported             0
Core skew, own check SS and FF              80 ps                62.9 and 39.4 ps (39.5 ps
                                                                 by sign-off)
Clock transition, SS and FF                 40 ps                37.0 and 29.5 ps
Clock trunk on M6 and M7                    95%                  97.41% and 99.05%
SLVT share                                  28%                  4.86%
Static IR drop, VDD and VSS                 2%                   1.59% and 1.69%
Data transition                             80 ps                72.3 ps
Placed standard cells (own cell report)     66,000               62,154, spares and ties
                                                                 included
Cell area (``cell_area_um2``)               9,600 um2            8,907.7 um2
Power at the workload (``power_mw``)        63.5 mW              62.62 mW
Spare cells (own spare check)               every kind within    1,241 in 73 clusters, every
                                            25 um of every       kind within 22.4 um
                                            register
ECO 2's changes                             0 cells added,       0, 0, 0, 0 and 6 nets, on
                                            removed, moved or    M1 to M4 and V1 to V3
                                            resized; 150 nets
Wire length                                 reported             739,999 um
==========================================  ===================  ==========================

Release 1.3
-----------

Release 1.3 is release 1.2 at 850 MHz, unchanged, and a 1 GHz grade of it:
release 1.2's RTL laid out anew at a 1.0 ns core period in release 1.1's
outline, with its pins and M9 straps, without spare cells (the
specification's section "Speed grade at 1 GHz", and the run record
`The 1 GHz grade <../runs/grade-1ghz.rst>`__). Release 1.4 keeps its
configuration and RTL and lays the grade out again with spare cells, so
commit e36342c is the grade without spares.

Its release run r5 gave "SIGNOFF PASS are_top_1ghz: 29 passed", "SIGNOFF
PASS are_top: 29 passed" and "SIGNOFF PASS are_top-eco1: 31 passed", with
the lock and the record passing in each and every own and hand-off check
passing, in 86 minutes. It built the three layouts of the closing run h2
byte for byte. The check lines are in ``runs/signoff-h2-summary.txt`` and
``runs/signoff-r5-summary.txt``, and the grade's cell report in
``runs/cells-h2-1ghz.rst``.

====  =======  =====================  ====================================================
Run   Commit   Kind                   Verdict
====  =======  =====================  ====================================================
h2    836a0b5  closing, ``--record``  SIGNOFF PASS, 28, 28 and 30 passed
r5    e36342c  release                SIGNOFF PASS, 29, 29 and 31 passed
====  =======  =====================  ====================================================

The grade's figures at release 1.3 (run h2), against its limits:

==========================================  ===================  ==========================
Target                                      Limit                1 GHz grade, release 1.3
==========================================  ===================  ==========================
Setup slack at SS, ``func`` and ``shift``   0                    +15.7 and +784.8 ps
Hold slack at FF and SS                     0                    +6.6 and +25.0 ps
FF hold endpoints under 5 ps                reported             0
Core skew, own check SS and FF              80 ps                65.9 and 42.9 ps (34.6 ps
                                                                 by sign-off)
Clock transition, SS and FF                 40 ps                37.3 and 29.3 ps
Clock trunk on M6 and M7                    95%                  97.15% and 99.00%
SLVT share                                  28%                  4.53%
Static IR drop, VDD and VSS                 2%                   1.63% and 1.66%
Data transition                             80 ps                73.2 ps (the hop's worst
                                                                 piece 72.1 ps)
Placed standard cells (own cell report)     66,000               61,370
Cell area (``cell_area_um2``)               9,600 um2            8,800.6 um2
Power at the workload (``power_mw``)        63.5 mW              62.70 mW
Wire length                                 reported             737,088 um
==========================================  ===================  ==========================

Release 1.2
-----------

Release 1.2 is release 1.1 with functional ECO 1, which makes the ``ABORTS``
and ``LATE`` counters stop at 0xFFFF until ``CLEAR[8]`` instead of wrapping
(:doc:`interface`). The ECO is made on release 1.1's routed database: 40
cells are added in free sites, no cell is moved, and the outline, pins,
clock tree and scan chains are release 1.1's. The specification's section
"Functional ECO 1" gives the logic and the plan, and the run record
`Functional ECO 1 <../runs/eco-1.rst>`__ the stage, its attempts and its runs.

Release 1.2 is commit 78f18ed. Its release run r4 gave "SIGNOFF PASS
are_top: 29 passed" for release 1.1's configuration, whose layout is the
start of the ECO, and "SIGNOFF PASS are_top-eco1: 31 passed" for the ECO's,
with the lock, the record, the ECO's fault, every own check and every
hand-off check passing, in 42 minutes. Its figures are those of the closing
run h1 (commit 55346c2), whose layouts it built again byte for byte. The
check lines are in ``runs/signoff-h1-summary.txt`` and
``runs/signoff-r4-summary.txt``.

====  =======  =====================  ====================================================
Run   Commit   Kind                   Verdict
====  =======  =====================  ====================================================
h1    55346c2  closing, ``--record``  SIGNOFF PASS, 28 and 30 passed
r4    78f18ed  release                SIGNOFF PASS, 29 and 31 passed
====  =======  =====================  ====================================================

The ECO's own targets, beside every limit of the specification and release
1.1's goals, were met as follows (run h1). Release 1.2's layout kept every
other figure of release 1.1 within a few tenths: placed cells 58,165, cell
area 8,377.1 um2, power 52.27 mW, setup +54.9 ps at SS, hold +7.5 ps at FF
and +18.4 ps at SS.

==========================================  =========  =================================
Target                                      Bound      Release 1.2
==========================================  =========  =================================
Cells moved by the ECO (``cells_moved``)    0          0
Cells added by the ECO (``cells_added``)    200        40
Nets routed again (``nets_rerouted``)       400        93 (77 touched, 16 laid anew by
                                                       the router)
Counters at 0xFFFF                          stop       bench run ``test=saturate`` at
                                                       RTL and on both netlists, and the
                                                       equivalence of the routed netlist
Abstract for the switch top                 unchanged  the same LEF as release 1.1
==========================================  =========  =================================

Release 1.2 kept release 1.1's open items and added two, which stay open in
release 1.3: the ECO's stage finds the carry into bit 15 by the shape of
release 1.1's netlist and does not check its polarity itself (sign-off's
equivalence checks and the bench's gate-level runs do), and no bench run
meets a ``CLEAR[8]`` with events in the same cycle (the outcome rests on
sign-off's equivalence of the netlist with the RTL).

Release 1.1
-----------

Release 1.1 takes back the repair and hold cells of release 1.0 at their
causes. It plans the pass-through hop's repeaters (four inverters a bit),
repairs the placed design on its final places, repairs setup only on failing
paths and hold only where it misses, clocks the SRAMs ahead of their
registers, joins the small register groups under each clock gate and
balances the clock trunk level by level. The specification describes the hop
and the clock tree ("Pass-through hop", "Placement repair", "Clocking"), and
the run record
`Release 1.1: area and power recovery <../runs/release-1.1.rst>`__ gives the
runs that decided each change and the attempts that were taken back.

Goals
~~~~~

The release met every limit of the specification and every goal below
except release 1.0's clock transition and skew, which stay open. Cell area,
power and setup slack are goals of the sign-off configuration, and the
placed cells are counted by the cell report (``make cell-report``), which
fails above 60,000. The rows without a bound count the cells that release
1.1 set out to take back.

==========================================  ========  ===========  ===========  ===
Goal                                        Bound     Release 1.0  Release 1.1  Met
==========================================  ========  ===========  ===========  ===
Cell area (``cell_area_um2``), um2          8,800     10,153       8,373.5      yes
Power at the workload (``power_mw``), mW    54.0      58.26        52.27        yes
Placed standard cells (own cell report)     60,000    76,208       58,125       yes
Setup slack at SS in ``func``, ps           +35       +69.4        +54.9        yes
Global-route overflow                       none      0            0            yes
Clock transition as in release 1.0, ps      34.5      34.5         35.9         no
Clock skew as in release 1.0, ps            38.9      38.9         63.6         no
Repair cells (buffers and inverters)                  29,189       14,979
Hold cells                                            9,856        3,613
==========================================  ========  ===========  ===========  ===

Runs
~~~~

The first candidate (commit 23cf4bb) met every limit but not the area, power
and cell goals, and its release run r2 failed on those goals alone. The run
record keeps the figures of that first closing and the changes made after it.

====  =======  =====================  ====================================================
Run   Commit   Kind                   Verdict
====  =======  =====================  ====================================================
g3    e2d9019  closing, ``--record``  SIGNOFF OPEN, area and power goals open
r2    23cf4bb  release                SIGNOFF FAIL on the area and power goals
g4    87ba725  closing, ``--record``  SIGNOFF FAIL on pending rows of goals it met
g5    633fd29  closing, ``--record``  SIGNOFF PASS, 28 passed
r3    932be3b  release                SIGNOFF PASS, 29 passed
====  =======  =====================  ====================================================

Run r3 ended with "SIGNOFF PASS are_top: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults", with the lock and the record passing and
every own check passing. The commits that followed it up to the sources of
ECO 1 changed only documents and records.

Open items
~~~~~~~~~~

The release left these items open. The first three come from the rows of
``tb/pending``, which give their causes in full.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure at release 1.1
     - Cause
   * - Clock transition and skew above release 1.0's
     - 35.9 ps and 63.6 ps at SS (limits 40 and 80 ps, release 1.0 34.5 and
       38.9 ps), 48.8 ps of skew over the registers alone
     - The SRAMs are clocked ahead on purpose, for their 50 ps hold. The
       worst clock pin is a leaf input behind a group node that the trunk
       balance slowed, because the balance bounds the slew only at the pins
       that it sizes. Tighter gate groups met the transition but not the
       cell goal (run w7).
   * - Slew margin of the pass-through hop
     - worst piece 74.5 ps at SS against the 80 ps data limit
     - The hop's cells and nets are held, so no repair mends a piece that
       drifts over, and sign-off's electrical check is the only guard.
   * - Hold margin at FF
     - +7.0 ps, with many endpoints a few ps above zero
     - Hold repair pads only what misses its 10 ps margin on the flow's
       extraction.
   * - Mutant survivor
     - control figure 95%
     - The survivor (the position-32 guard of the ingress) is proved
       equivalent by ``make proofs`` (SBY with abc pdr), which the sign-off
       command does not read. The seed-2 draw of the first mutant record had
       three unexplained survivors and was not repeated.
   * - Static drop of the top
     - 1.36% VDD, 1.43% VSS of the block alone
     - The switch top's drop from its bumps to the block's M9 straps adds to
       it within the 2% per rail (:doc:`integration`, "Power and supply").
   * - Extraction of long coupled nets
     - a hop piece of 101 um read faster by half in run g1
     - The flow's extraction reads such nets faster than sign-off's, so the
       flow's slew margins do not cover them and sign-off's electrical
       check judges them.
   * - Hand-off timing of port paths
     - a few tens of ps worse than at sign-off
     - The hand-off timing counts port delays from the clock edge at the
       port. The shift-mode timing views come out nearly the same as the
       func views.

Release 1.0
-----------

Release 1.0 is the first signed-off layout of the block, with the same RTL
and testbench as release 1.1 but a larger layout (76,208 placed cells,
10,153 um2, 58.26 mW). Its release run r1 ended with "SIGNOFF PASS are_top:
29 passed; not applicable: frozen, antenna, rebuilt, levels, faults", with
the lock and the record passing, and took 32 minutes. The run record
`Release 1.0 <../runs/release-1.0.rst>`__ gives its check lines and the plain
timing of its hand-off views.

====  =======  =====================  ====================================================
Run   Commit   Kind                   Verdict
====  =======  =====================  ====================================================
f6    040b1ff  closing, ``--record``  SIGNOFF PASS, every own check passing
r1    a2a3ab9  release                SIGNOFF PASS, 29 passed
====  =======  =====================  ====================================================

The release missed no limit, and its pending list was empty. Its README
still listed as open the repair buffers and hold cells of the layout, which
release 1.1 took back (see the goals of release 1.1), and the mutant
survivor, the static drop of the top and the hand-off timing of port paths,
which stayed open in release 1.1.

Views
-----

The views are what ``make handoff`` builds (:doc:`integration`). The sizes
of release 1.0 are from run r1, those of release 1.1 from run g5. The reports
hold setup and hold by mode and corner, the static drop by rail and the
trunk layers.

==========================================  ===========================  ============  ==============
View                                        File                         Release 1.0   Release 1.1
==========================================  ===========================  ============  ==============
layout                                      ``are_top.gds``              135 MB        131 MB
abstract                                    ``are_top.lef``              0.43 MB       0.43 MB
routed netlist, without fill and taps       ``are_top.v``                11.0 MB       9.7 MB
parasitics at SS and FF                     ``are_top_SS.spef``,         89 MB each    79 MB each
                                            ``are_top_FF.spef``
timing views, func and shift at SS and FF   ``are_top_MODE_CORNER.lib``  6.8 MB each   7.1 to 7.3 MB
stand-alone constraints by mode and corner  ``are_top_MODE_CORNER.sdc``  0.14 MB each  0.14 MB each
derates by corner                           ``derate.tcl``               1.5 kB        1.5 kB
==========================================  ===========================  ============  ==============

Both integration checks passed in runs r1, g5 and r3. The pass-through
latency of two abutted copies of the routed netlist is exactly two
``core_clk`` cycles in every one of 398 and 396 cycles, across core resets
of either copy, and all 576 pass-through pin pairs of the LEF lie on one
layer at one height.
