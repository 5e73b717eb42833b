Release 1.1: area and power recovery
=====================================

Release 1.0 (commit a2a3ab9) met every limit, but 29,189 of its 76,208
placed cells were repair buffers and inverters and 9,856 were hold cells.
Release 1.1 takes them out at their causes, at the same RTL, outline, locked
limits and sign-off. Its goals: cell area at most 8,800 um2, power at the
workload at most 54.0 mW, at most 60,000 placed standard cells, setup at SS
in ``func`` at least +35 ps, and every limit of 1.0 still met.

Count
-----

``scripts/report_cell_classes.tcl`` counts the placed cells of a routed
database by class, and the repair and hold cells by the unit that drives
them: a repair cell counts for the first driver upstream that is not a repair
cell, a hold cell for the first that is neither. Power comes from the
sign-off run's table of instance power at the workload. ``make cell-report``
runs it after sign-off and fails above 60,000 cells (it failed on the 1.0
layout, 76,208). ``cells-1.0.rst`` is its report on the database of run f6,
the same layout as release 1.0:

=====================================  ======  ==========  ========
Repair cells of 1.0, by source         Cells   Area um2    mW
=====================================  ======  ==========  ========
ingress units                          6,604   562         0.92
pass-through registers                 6,283   630         4.98
FP32 lanes                             2,953   189         1.14
hold cells                             2,547   237         0.35
quad selects                           2,078   203         0.87
input SRAM wrappers                    1,925   181         0.20
other sources                          6,799   549         1.28
=====================================  ======  ==========  ========

Nearly all repair cells were in place after detailed placement (28,952),
and 23,754 of those came from global placement's own timing-driven repair,
which buffers while the cells are still in a rough spread and on the kit's
average wire. Hold cells by class were 4,041 at port inputs, 3,883 at macro
inputs, 1,337 on scan links, 522 functional and 73 others.

Changes
-------

Runs ``u1`` to ``u24`` are layout runs to the ECO round at 4 threads, whose
figures are the ECO round's own (the router's extraction). The layout does
not depend on the thread count: the closing run at 8 threads gave a DEF
byte for byte equal to that of its layout run. Each change is listed with the
runs that decided it; "placed" is the count of placed standard cells, taps
aside.

Pass-through hop. Its 576 bits crossed the die with a buffer every 30 um,
because placement priced the hop at 32 ohm/um. The hop is now planned
(specification, "Pass-through hop"): the synthesized inverter of each bit,
moved beside its west register and sized to INVx13, and repeaters at fixed
places, their cells and nets held from placement on and the nets held to M6
by the router. Two repeaters outside the quads (``u1``) took the repair cells
after detailed placement from 28,952 to 23,107. The hop forced on M6 left 68
tracks of global-route overflow where two bits met in a cell row beside a
grid stack, whose row has one free track; ``u2`` (M6 reserve 0.10) left 12,
``u3`` (bits a cell row away from the stacks, spread evenly) 4, and ``u4``
(both) none. With RVT repeaters the worst piece read 69.4 ps on the ECO
round's extraction, so they became LVT (``u6``, 61.5 ps). The closing run
``g1`` then failed sign-off's slew check on 12 hop pins: 94.2 ps on a 101 um
piece, which the ECO round had read at 62.6 ps with the same total
resistance and capacitance. Four repeaters, in the quad channels and beside
the output macros, cut every piece to 64 um or less; with BUFx12 (``u21``)
the worst pin read 43.3 ps on sign-off's extraction, with BUFx6f (``u23``)
61.3 ps, and ``u23`` took 57.06 mW in all, against 57.36 mW for the two
repeaters of ``g1``.

Placement repair. Detailed placement now takes out global placement's repair
trees and repairs the nets again on the final places, with estimates by the
extraction rules from there on (``v1`` to ``v4`` on the 1.0 flow: placed
76,208 to 71,464, setup +41.0 ps; with the hop plan ``u9``, 67,774). The
inverters and buffers that drive macro inputs start at x4 (``u13``): repair
cells fell by 3,300, hold cells at the macros rose by 1,160, placed 66,623
to 64,698.

Macro clocks. Each macro's gate climbs the trunk while its inputs miss hold
on the tree's estimates, up to 70 ps ahead of the latest register (``t1``,
``t2`` on the 1.0 flow: macro-input hold cells 3,883 to 1,082, setup +50.8
ps; with the other changes ``u10``: placed 67,774 to 66,623, hold cells 8,834
to 7,753, setup +88.9 ps). A climb can leave a trunk cell without loads,
which stopped the own slew and skew checks in ``g1`` (a clock net without
parasitics); the tree stage now removes such cells (``u18``).

Clock gates. Each gate copy takes 30 registers within 40 um instead of 20
within 30 um: 838 gates and copies became 681, and every gate copy saved also
saves a quarter of a leaf buffer (``u7``: 30 within 30 um, 523 copies; ``u8``:
30 within 40 um, 457 copies).

Setup. Repair from global routing on aims at +40 ps, so that the slowest
paths keep the release's +35 ps on sign-off's reading (``u17``: +76.3 ps
after the ECO round, against +42.8 ps in ``u13``).

Hold repair. The routing and ECO sessions time both corners with the slow
corner's derates, so the fast corner's hold read about 5 ps worse than
sign-off reads it, and hold binds at FF. Hold is now repaired and measured on
the fast corner's derates (``u24``): 8,309 hold cells instead of 10,040 in
``u23``, and sign-off read hold +7.6 ps at FF and +22.2 ps at SS with the
aging.

CI. The placed layout of ``u17`` chained the scan enable through 33
repeaters, and the floorplan check traced it through 32 at most. The check
now follows up to 200 and counts the inverters, so that an inverted enable
fails; ``make fault-scan-enable`` shows it failing on a layout with one
enable inverted. The SLVT check's damaged copy no longer swaps the held hop
cells, which stopped it.

Attempts taken back
-------------------

- Write registers of the ingress units beside their macro's pins, by regions
  in the quad channels (``i2`` to ``i7``, on the 1.0 flow): the write wires
  got short, but the channel filled to 91 to 100% at its ends, global routing
  kept 1 to 30 tracks of overflow in every variant, and the short wires moved
  the SRAMs' 50 ps of hold into delay cells (macro-input hold cells 3,736 to
  5,011 with all eight regions). At best 95 cells fewer.
- Registers of the pass-through inputs clocked a stage ahead (``u11``): 447
  fewer hold cells at those ports, 421 more at port outputs, setup +50.3 ps
  against +88.9 ps.
- The router's crosstalk cures off (``u12``): the layout came out identical.
- Power recovery at global routing (``u14``): 317 cells and 0.06 mW fewer,
  1 track of overflow.
- A lead of up to 100 ps for the macros (``u15``): most macros climbed two or
  three stages, but macro-input hold cells fell by only 281.
- The port budgets' reference register picked again on routed wires
  (``u5``): 290 more hold cells than on the reference picked at reading; on
  run u11's layout both references lie within 1.5 ps of the mean arrival.
- Each corner as a timing scene with its own derates, so that the flow's fast
  corner would not carry the slow corner's aging derate (``u16``): hold
  repair left 39.5 ps of hold unmended at the write-data pins of child 1's
  SRAM, and reading both corners' libraries without corners mixes their
  delays, so the flow keeps its two corners in one scene.
- Gate groups of 30 within 35 um (``u20``) and 24 within 40 um (``u19``):
  clock transition 36.4 and 34.3 ps against 39.5 ps in ``u18``, with 922
  placed cells more and 711 fewer, but 1 and 3 tracks of overflow. The M6
  reserve at 0.05 (``u22``) changed nothing.

First closing: runs g3 and r2
-----------------------------

The changes above made the first candidate of release 1.1.

Before and after, first closing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is run f6 (the layout of the release run r1), release 1.1 the
closing run ``g3`` (commit e2d9019), by ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout beside the project. Cells, area and power by class are
from the cell report (``cells-1.0.rst``, ``cells-g3.rst``); power is at the
workload at the typical corner.

==========================  ===========================  ===========================
Class                       1.0: cells, um2, mW          1.1: cells, um2, mW
==========================  ===========================  ===========================
repair cells                29,189  2,551  9.74          16,595  1,367  4.65
hold cells                  9,856   697    1.01          8,309   575    0.88
pass-through repeaters      none                         2,304   336    3.92
registers                   10,247  3,827  7.21          10,247  3,958  7.51
clock gates                 838     587    2.69          681     477    2.25
clock tree buffers          667     175    7.60          638     162    6.87
port buffers                1,320   92     0.42          1,298   91     0.37
other logic                 24,091  2,225  2.94          24,864  2,435  3.78
all placed cells            76,208  10,153 31.61         64,936  9,401  30.24
==========================  ===========================  ===========================

"Other logic" holds the hop's 576 drivers (INVx13, 126 um2) and the x4
drivers of the macro inputs. The hold cells by class went from 4,041 to
3,444 at port inputs, 3,883 to 2,919 at macro inputs, 1,337 to 1,146 on scan
links, 522 to 619 functional, 43 to 156 at port outputs and 30 to 25 others.

===================================  ==================  ==================
Figure                               1.0 (f6)            1.1 (g3)
===================================  ==================  ==================
power at the workload                58.26 mW            56.88 mW
of it the SRAMs                      26.64 mW            26.64 mW
of it the clock network              10.33 mW            9.16 mW
setup slack, SS, func and shift      +69.4, +765.0 ps    +69.8, +768.0 ps
hold slack, FF and SS                +7.5, +20.5 ps      +7.6, +22.2 ps
core clock insertion, SS and FF      312.9, 208.2 ps     322.0, 214.2 ps
core clock skew, own check, SS, FF   38.9, 25.3 ps       78.1, 55.3 ps
the same over registers alone        (as above)          51.1, 36.9 ps
clock transition, worst pin at SS    34.5 ps             38.4 ps
trunk on M6 and M7, core and fabric  97.44%, 97.76%      97.90%, 97.79%
wire length                          747,382 um          738,044 um
global-route overflow after repair   0                   1 track
detailed-route violations            0                   0
static drop, VDD and VSS             1.40%, 1.47%        1.41%, 1.50%
SLVT share                           3.55%               3.92%
===================================  ==================  ==================

The skew rose because the macros are clocked up to 70 ps ahead of the
latest register on purpose. The skew over the registers rose as well; the
likely causes, which were not measured one by one, are the macro gates'
loads on the upper trunk nets and the longer gated nets of the larger groups.

Goals, first closing
~~~~~~~~~~~~~~~~~~~~

===========================================  ============  ==========  ==========  ======
Goal of release 1.1                          Bound         1.0         1.1         Met
===========================================  ============  ==========  ==========  ======
cell area (``cell_area_um2``)                8,800 um2     10,153      9,401       no
power at the workload (``power_mw``)         54.0 mW       58.26       56.88       no
placed standard cells (own cell report)      60,000        76,208      64,936      no
setup slack at SS in ``func``                +35 ps        +69.4       +69.8       yes
hold at FF and SS                            met           met         met         yes
global-route overflow                        none          0           1 track     no
trunk on M6 and M7, both clocks              95%           97.4%       97.8%       yes
clock transition and skew as in 1.0          34.5, 38.9    as left     38.4, 78.1  no
every locked limit                           met           met         met         yes
===========================================  ============  ==========  ==========  ======

Sign-off of ``g3``: "SIGNOFF OPEN are_top (not signed off): 27 passed; open:
goals; not applicable: frozen, antenna, rebuilt, levels, faults, record". The
two open goal items are the area and the power; the lock compared the
locked limits and passed. The summary lines are in ``signoff-g3-summary.txt``.

The placed cells, area and power miss their goals, and so do the global
route and the clock transition and skew against 1.0's figures, though all
three stay within the specification's limits. Each miss is listed in
``tb/pending`` with its figure. Registers (3,958 um2 of scan flops) and the
synthesized logic are two thirds of the area and did not change, and the
SRAMs are 26.64 mW of the power by the specification's figures. Of the rest,
clocking (the tree, the gates and the register clock pins) takes about 16 mW
at the workload, the pass-through hop about 4 mW, most of it its wire's
switching, which repeaters cannot take out, and the hold cells that the
SRAMs' 50 ps and the fast corner's port budgets need stay near 8,300. Three
kinds of attempt on these were made: the hop plan and the repair on final
places (cells and area), the macro clocks, gate groups and hold repair on
the fast corner's derates (hold cells and clock power), and power recovery
and crosstalk settings (power); each is above, with the attempts taken back.

A closing run ``g2`` of run u21's layout (commit cd035ee) was stopped once
run u23 showed the same hop with less power.

Not run here: the model checks of the round rules and the mutant proof,
which stay outside the sign-off target.

Release run r2
~~~~~~~~~~~~~~

Run ``r2`` is the release run of release 1.1, commit 23cf4bb: ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout beside the project. It built
the layout of ``g3`` again, DEF and LEF byte for byte equal, and took 25
minutes.

::

  PASS  lock         3 of 3 items passed, 0 s
  FAIL  goals        3 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL are_top (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

At a release nothing may stay open, so the two goals that ``g3`` left open
(cell area and power) fail there; every other check passed, the lock and the
record among them, and every limit of the specification is met. The own
checks gave the same lines as in ``g3``, the cell report's 64,936 placed
cells against 60,000 the only miss, and both integration checks of the
hand-off views passed (latency: 0 errors in 398 and 396 cycles; abutment:
576 pairs). ``make handoff-faults`` on the views of ``g3`` showed each
integration check failing on its damaged copy, as for release 1.0. The
summary lines are in ``signoff-r2-summary.txt``.

Second round: repairs that change only what misses
--------------------------------------------------

Run g3 left 16,595 repair cells and 8,309 hold cells, and its logs showed
where many of them came from. The router's setup repair sizes every cell of
the design together before detailed routing, for slack and area, on paths
that met as well. At detailed placement it sized 12,683 cells up (some 2,300
registers to SDFHx4 among them, about 200 um2 more than at x1) where 22 endpoints
failed by up to 41 ps, and at the tree it added 2,430 buffers for 22
endpoints that failed by up to 19 ps::

  [INFO RSZ-0051] Resized 20973 instances: 12683 up, 0 up match, 3455 down, 4835 VT
  [INFO RSZ-9969] Before detailed routing all cells are sized together, for slack and area, whichever ends fail: most of these are on paths that met.

Its hold repair also padded endpoints that met the margin narrowly, "for
coupling and variation", and aimed past the margin. So setup repair now
changes only the cells of failing paths, and hold repair pads only endpoints
that miss (``tools/repair.tcl``). The runs below are layout runs to the ECO
round at 4 threads, from working trees of commit fcabda0 with the changes
named, and their timing is sign-off's ``slack`` check where one ran.

====  ===============================================  =======  ========  =======  ========  ========  ========
Run   Change                                           Cells    Area um2  mW       Setup ps  Hold ps   Overflow
====  ===============================================  =======  ========  =======  ========  ========  ========
w1    setup repair of failing cells only               63,746   8,995                                  1 track
w2    w1 and hold repair of missed endpoints only      58,909   8,719     55.97    +31.7     +0.6      1 track
w3    w2, hop inverters, small gate groups joined      57,355   8,349     52.69    +42.3     +1.1      1 track
w4    w3, routing and ECO margins 50 and 10 ps         58,121   8,394     52.71    +57.8     +5.0      1 track
w5    w4, macro lead within 58 ps                      58,937   8,449     52.71    +59.4     +1.7      0
w6    w5, trunk balance level by level                 58,125   8,374     52.27    +54.9     +7.0      0
====  ===============================================  =======  ========  =======  ========  ========  ========

Run w1 kept 8,210 delay cells from the hold repair at routing (6,965 and
then 1,245 for the narrow ones) for 2,474 failing endpoints; w2 took 3,683
for the same endpoints. Sign-off then read setup 9 ps and hold 4.5 ps
tighter than the ECO round (+40.7 and +5.1 ps), so ``w4`` raised the margins.
In ``w3`` the hop's repeaters became INVx6 with an INVx8 driver (hop cells
353 um2 against 462 um2) and the small register groups under each gate
were joined (510 gates and copies against 681, 168 leaves against 293), but
the own skew check read 80.9 ps at SS against 80 ps, with a macro planned
69.1 ps ahead of the latest register. ``w5`` held the lead to 58 ps (skew
66.7 ps), and its 1,898 delay cells at the macro inputs were the price.
``w6`` balanced the trunk level by level, which took the registers' spread
from 63.0 ps (``w3``) to 48.8 ps at SS and the macro-input delay cells to
917, and its global route ended without overflow. Run w6 is the layout of
commit 87ba725 and of the closing runs g4 and g5, byte for byte.

Attempts taken back, second round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Gate groups of 27 and a balance slew of 32 ps (``w7``), for the clock
  transition of release 1.0: worst clock pin 34.3 ps at SS, but 60,284
  placed cells, 2 tracks of global-route overflow and setup +37.3 ps.
- Gate groups of 28 and a balance slew of 32 ps (``w8``): 59,428 cells,
  2 tracks of overflow, worst clock pin 36.0 ps on the ECO round's reading.
- A balance slew of 32 ps alone (``w9``): 58,430 cells, worst clock pin
  36.0 ps on the ECO round's reading.
- INVx8 repeaters on the hop with the balance checking the slew at every
  pin of the nets it sizes (``w10``): the worst hop piece read 71.6 ps at SS
  against 74.5 ps, but the tree came out with two clock pins over 40 ps and
  the ECO round stopped.
- The balance checking the slew at every pin alone (``w11``): worst clock
  pin 35.6 ps, 58,924 cells, 1 track of overflow, setup +41.9 ps.

Review
~~~~~~

The changed sections of the specification and the flow changes were read
with the requirements, independently of the work that changed them. The sixteen
findings and what became of them are rows N13 to N28 of the design review.

Closing runs g4 and g5
~~~~~~~~~~~~~~~~~~~~~~

Run ``g4`` is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
beside the project at commit 87ba725. It met every goal, but the pending
list still held rows for the area and power goals, under which nothing
failed any more, and the sign-off command fails such a row::

  FAIL  goals        5 of 7 items passed, 0 s
          fail pending/cell_area_um2: nothing fails under the pending row are_top:goals:cell_area_um2: remove the row
  SIGNOFF FAIL are_top (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rows went (commit 633fd29), and run ``g5`` repeated the closing run
there. It built the layout of g4 again, DEF byte for byte, and took 23
minutes::

  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS are_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed, the cell report counted 58,125 placed cells, and
both integration checks of the hand-off views passed (latency: 0 errors in
398 and 396 cycles; abutment: 576 pairs). ``make handoff-faults`` on its
views showed each integration check failing on its damaged copy (189 and
188 latency errors, 1 height mismatch, 2 unmatched objects). Its check lines
are in ``signoff-g5-summary.txt``, those of g4 in ``signoff-g4-summary.txt``,
and ``cells-g4.rst`` is the cell report of g4, the same layout.

Before and after
~~~~~~~~~~~~~~~~

Cells, area and power by class are from the cell reports (``cells-1.0.rst``,
``cells-g3.rst``, ``cells-g4.rst``); power is at the workload at the typical
corner.

======================  =====================  =====================  =====================
Class                   1.0: cells, um2, mW    g3: cells, um2, mW     g4: cells, um2, mW
======================  =====================  =====================  =====================
repair cells            29,189  2,551  9.74    16,595  1,367  4.65    14,979  1,195  4.11
hold cells              9,856   697    1.01    8,309   575    0.88    3,613   269    0.48
hop repeaters           none                   2,304   336    3.92    2,304   269    3.48
registers               10,247  3,827  7.21    10,247  3,958  7.51    10,247  3,764  6.89
clock gates             838     587    2.69    681     477    2.25    510     357    1.91
clock tree buffers      667     175    7.60    638     162    6.87    365     90     4.36
port buffers            1,320   92     0.42    1,298   91     0.37    1,272   92     0.46
other logic             24,091  2,225  2.94    24,864  2,435  3.78    24,835  2,337  3.94
all placed cells        76,208  10,153 31.61   64,936  9,401  30.24   58,125  8,374  25.63
======================  =====================  =====================  =====================

"Other logic" holds the hop's 576 drivers (INVx13 in g3, 126 um2 and
0.75 mW; INVx8 in g4, 84 um2 and 0.83 mW). The hold cells by class in g4 are
2,172 at port inputs, 917 at macro inputs, 432 on scan links, 87 functional
and 5 of both kinds.

===================================  ==================  ==================  ==================
Figure                               1.0 (f6)            g3                  g4
===================================  ==================  ==================  ==================
power at the workload                58.26 mW            56.88 mW            52.27 mW
of it the SRAMs                      26.64 mW            26.64 mW            26.64 mW
of it the clock network              10.33 mW            9.16 mW             6.31 mW
setup slack, SS, func and shift      +69.4, +765.0 ps    +69.8, +768.0 ps    +54.9, +773.1 ps
hold slack, FF and SS                +7.5, +20.5 ps      +7.6, +22.2 ps      +7.0, +17.9 ps
core clock insertion, SS and FF      312.9, 208.2 ps     322.0, 214.2 ps     338.7, 220.0 ps
core clock skew, own check, SS, FF   38.9, 25.3 ps       78.1, 55.3 ps       63.6, 44.4 ps
the same over registers alone        (as above)          51.1, 36.9 ps       48.8, 32.8 ps
clock transition, worst pin at SS    34.5 ps             38.4 ps             35.9 ps
trunk on M6 and M7, core and fabric  97.44%, 97.76%      97.90%, 97.79%      96.60%, 98.32%
wire length                          747,382 um          738,044 um          726,130 um
global-route overflow after repair   0                   1 track             0
detailed-route violations            0                   0                   0
static drop, VDD and VSS             1.40%, 1.47%        1.41%, 1.50%        1.36%, 1.43%
SLVT share                           3.55%               3.92%               5.78%
worst hop piece at SS                (no planned hop)    61.3 ps             74.5 ps
===================================  ==================  ==================  ==================

Goals
~~~~~

===========================================  ============  ==========  ==========  ======
Goal of release 1.1                          Bound         1.0         g4          Met
===========================================  ============  ==========  ==========  ======
cell area (``cell_area_um2``)                8,800 um2     10,153      8,373.5     yes
power at the workload (``power_mw``)         54.0 mW       58.26       52.27       yes
placed standard cells (own cell report)      60,000        76,208      58,125      yes
setup slack at SS in ``func``                +35 ps        +69.4       +54.9       yes
hold at FF and SS                            met           met         met         yes
global-route overflow                        none          0           0           yes
trunk on M6 and M7, both clocks              95%           97.4%       96.6%       yes
clock transition as in 1.0                   34.5 ps       34.5        35.9        no
clock skew as in 1.0                         38.9 ps       38.9        63.6        no
every locked limit                           met           met         met         yes
===========================================  ============  ==========  ==========  ======

The clock transition and skew stay within the specification's 40 and 80 ps
but above release 1.0's figures, and both are in ``tb/pending``. The skew
comes from clocking the SRAMs ahead of their registers on purpose, for
their 50 ps hold. A smaller lead costs delay cells at the macro inputs
(1,898 in ``w5`` against 917 in ``w6``, and 3,883 in release 1.0, which
had none). A lead small enough for release 1.0's skew was not run, since
the cells of ``w5`` already stood within 1,100 of their goal. The transition is set at a leaf input behind a slowed group
node and at gated registers of 30 within 40 um. Tighter gate groups met it
in ``w7`` but missed the cell goal and left global-route overflow, and the
other two attempts (``w8``, ``w9``) did not meet it. The review also left two
weaknesses in ``tb/pending``: the hop's worst piece has 5.5 ps to the slew
limit on cells that no repair may touch, and hold at FF ends a few ps above
zero on many endpoints, since the repair pads only what misses.

Not run here: the model checks of the round rules and the mutant proof,
which stay outside the sign-off target.

Release run r3
~~~~~~~~~~~~~~

Run ``r3`` is the release run of release 1.1, commit 932be3b: ``make
signoff SIGNOFF_FLAGS=--release`` from a clean checkout beside the project.
It built the layout of g5 again, DEF byte for byte, and took 22 minutes::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS are_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed, the cell report counted 58,125 placed cells against
60,000, and ``make handoff`` wrote the views and passed both integration
checks (latency: 0 errors in 398 and 396 cycles; abutment: 576 pairs) and
the constraints check of each view. The check lines are in
``signoff-r3-summary.txt``.

