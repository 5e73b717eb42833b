Functional ECO 1: saturating ABORTS and LATE
============================================

Release 1.1 (commit 932be3b, run r3) counted aborted rounds and dropped late
rows in 16-bit registers that wrapped, so after a burst of more than 65,535
events the firmware read a few. Release 1.2 makes both counters stop at
0xFFFF until ``CLEAR[8]``, also where the events of one cycle pass the
boundary, and changes nothing else. The change is made as an ECO on release
1.1's routed database: ``eco/rtl.patch`` is the RTL change (a 17-bit sum
that loads all ones when its carry is set), ``eco/tb.patch`` the bench's run
``test=saturate`` and ``eco/model.patch`` the reference model's rule, all
applied by ``make eco-src`` to a copy under ``build/eco1/src``. The
specification's section "Functional ECO 1" gives the logic and the plan.

The stage
---------

``flow/eco1.tcl`` runs after the base's ECO round and reads its final
database. It finds the 32 counter registers by name, the clear (the input of
the inverter whose output the bit-15 gates of both counters share) and, at
each bit-15 gate, the complement of the carry into bit 15, and stops if any
is not found exactly once::

   eco1: keep net u_tracker._01781_, clear net u_tracker._01780_
   eco1: aborts, bit-15 gate u_tracker._06060_ (AO33x2_ASAP7_75t_R), inverted carry u_tracker._01960_
   eco1: late, bit-15 gate u_tracker._06004_ (AO33x2_ASAP7_75t_R), inverted carry u_tracker._01897_

It then adds 40 cells, places each in a run of filler cells that it covers
exactly (124 fillers were taken out, listed in ``eco-1-fillers.txt``, and
none was added), routes the 77 touched nets again, runs a repair round on
the touched paths only on the extracted wires (it changed nothing), and
stops on any setup, hold, slew, load or routing miss. The stop was seen once
on a bad input: with the core period cut to 1,100 ps in a scratch copy of
the constraints, the stage ended with "the ECO's layout misses: setup
-23.6 ps" and wrote no database.

=================================  ==============  =========================  ==========
Cells                              Kind            Place (um)                 Count
=================================  ==============  =========================  ==========
``eco1_aborts_carry_inverter``     INVx4_R         130.356, 88.020            1
``eco1_aborts_arm``                NOR2x1_L        129.492, 89.640            1
``eco1_aborts_arm_buffer_low``     BUFx4_R         140.616, 74.250            1
``eco1_aborts_arm_buffer_high``    BUFx4_R         132.516, 86.130            1
``eco1_aborts_stop_0`` to ``_15``  AO21x1_R        129.978 to 141.966,        16
                                                   67.230 to 89.910
``eco1_late_carry_inverter``       INVx4_R         127.332, 90.180            1
``eco1_late_arm``                  NOR2x1_L        127.170, 87.210            1
``eco1_late_arm_buffer_low``       BUFx4_R         137.376, 73.170            1
``eco1_late_arm_buffer_high``      BUFx4_R         129.654, 88.290            1
``eco1_late_stop_0`` to ``_15``    AO21x1_R        127.224 to 138.672,        16
                                                   55.350 to 90.990
=================================  ==============  =========================  ==========

Each AO21 stands within 1.5 um of its register, in the column of status
registers east of the center. The stage's ``reports/eco1_cells.txt`` gives
every place.

.. image:: ../doc/images/eco1_cells.png
   :alt: The 40 cells of functional ECO 1, marked green, among the status registers, x 122 to 148 um and y 52 to
         94 um (make picture-eco)

Attempts
--------

Runs ``e1`` to ``e10`` are runs of the stage at 8 threads, judged on the
stage's own extraction. The base's counter registers read +134.3 ps setup
at SS and +39.2 ps hold at FF before the change.

=====  ==================================================  ==========  =============================
Run    Logic                                               Setup at    Result
                                                           counters
=====  ==================================================  ==========  =============================
e1     NOR2 of QN[15] and ``d[15]``, AND2x4 with keep,     -49.8       taken back: three gates
       16 OR2 (the first plan)                                         behind ``d[15]``, the AND2x4
                                                                       took 68.8 ps into 16 loads
e2     NOR3x2 of QN[15], ``~c15`` and the clear for        +44.4       taken back: 27 slew misses
       each half, 16 OR2                                               (96 ps out of the NOR3x2)
e3     AND3x2 of count[15], ``c15`` and keep for each      -12.1       taken back: 12 slew misses
       half, 16 OR2                                                    on the count[15] net to the
                                                                       status snapshot (96 ps)
e4     NOR3x1, one BUFx4 to 16 OR2                         +13.9       taken back: the BUFx4 took
                                                                       76.8 ps at 16.6 fF
e5     NOR3x1, two BUFx4 to eight OR2 each                 +6.7        taken back
e6     INVx4 for the carry, NOR2x2 of QN[15] and the       +83.3       taken back: 18 slew misses,
       clear for each half, 16 AO21                                    QN[15] at 131 ps
e7     INVx4 for the carry, one NOR2x1 beside the          +82.2       kept; no miss, but no repair
       register, two BUFx4, 16 AO21                                    round yet
e8     e7 with a repair round on wires estimated from      +65.6       taken back: the estimate
       the placement, before routing                                   resized the inverter to an
                                                                       SLVT INVx2 and added four
                                                                       buffers that the routed
                                                                       wires did not need
e9     e7 with the repair round on the extracted wires     +82.3       kept the round; it swapped
                                                                       both NOR2 to low threshold
                                                                       voltage and placed them
                                                                       again, leaving 6 fillers
e10    e9 with the NOR2 of low threshold voltage from      +82.2       the ECO: the repair round
       the start                                                       changes nothing
=====  ==================================================  ==========  =============================

Two more tries failed. A proof of the ECO's netlist against the patched RTL
with the equivalence tool of the flow (the target that proves the placed
netlist of the base) ended undecided after 10 minutes, since the clock-gate
copies of the tree have no partner in the RTL; sign-off's equiv and rtl
checks prove it instead. Taking the held routing layers off the hop's nets
before the route, to keep the router off them (see below), made it lay 81
nets anew instead of 53, and was taken back.

A fault of the make files was met on the way: the ECO's own checks ran make
with the ECO's design description and synthesis folder, whose keys lead back
through the base's stages, so the base's stages ran again from the ECO's
netlist. The checks now name the ECO's RTL and netlist for the reset checks
alone. The base was rebuilt, and its DEF is byte for byte the one of an
independent rebuild of release 1.1 from a clean checkout.

Nets laid anew
--------------

Sign-off counts 93 rerouted nets: the 40 new nets, the 37 existing nets that
the ECO touches, and 16 nets that the router laid anew by its own choice,
none of them near the new cells. Thirteen are pieces of the pass-through
hop, whose jogged M6 runs became single runs. At SS on the stage's own
extraction their worst load slew moved by -4.7 to +4.9 ps, and the hop's
worst piece per stage did not move:

======================  ==========  ==========
Net                     1.1 (ps)    1.2 (ps)
======================  ==========  ==========
``pass_hop_495_1``      30.8        35.7
``pass_hop_529_4``      50.1        45.4
``pass_hop_503_4``      47.7        47.7
``pass_hop_539_3``      45.5        42.1
``_07009_``             42.5        43.4
other 11 nets           13.8-44.9   13.8-42.7
======================  ==========  ==========

Sign-off's electrical check reads the same worst data slew as release 1.1
(75.0 ps at a repair buffer's input), and the hop's 2,880 inputs stay under
70 ps on the stage's extraction.

Sign-off
--------

Run ``k1`` was the first whole sign-off of both configurations, from the
working tree after commit 455a162 with the make targets that commit 579430f
holds, on the layout of run ``e10``, before the bench had the saturate run. Release 1.1's configuration
passed. The ECO's passed every check but the bench group, which failed on
the missing run, and the record, which had no row for it yet. Run ``k2``
(commit 9a39a6c) ran the bench group with the saturate run: 16 of 16 bench
items, coverage (100% lines, 99.5% branches), mutants (30 of 30, 19 of 20
control, the one survivor the release's known equivalent) and gatesim (24 of
24 items, the saturate run on the routed netlist about 62 s a start) passed,
and the fault ``counters_wrap`` was caught (on release 1.1's RTL the run
reads "ABORTS reads 0003, expected ffff").

The closing run ``h1`` (commit 55346c2), ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone beside the project, built release
1.1 again (its DEF byte for byte that of the ECO's start in the runs above),
signed it off, built and checked the ECO and signed it off, and wrote
``signoff.csv``. Its check lines are in ``signoff-h1-summary.txt``, and
``cells-h1.rst`` is its cell report of the ECO's layout::

   SIGNOFF PASS are_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS are_top-eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check passed on the ECO's layout (clock transition 35.9 ps at SS
and 27.6 ps at FF, skew 63.6 and 44.4 ps, trunk 96.60% and 98.32%, SLVT
5.78%, floorplan, 24 scan chains, four-state reset of the patched RTL and of
its netlist), as did the hand-off checks (latency, abutment, constraints).
The abstract written from the ECO's layout is release 1.1's, line for line::

   1c24afeb17003d30b907f269106e0cb320c40649c68d94bd71c69322a642de64  build/handoff/are_top.lef
   1c24afeb17003d30b907f269106e0cb320c40649c68d94bd71c69322a642de64  build/handoff/base/are_top.lef
   CHECK lef_lines_changed 0 0 PASS

The release run ``r4``, ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone beside the project at the release commit 78f18ed, built both layouts
again, byte for byte those of run ``h1``, in 42 minutes. Its check lines are
in ``signoff-r4-summary.txt``, with every own and hand-off check passing::

   SIGNOFF PASS are_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS are_top-eco1: 31 passed; not applicable: antenna, rebuilt, levels

Frozen figures of the ECO's configuration (start: release 1.1's
``build/flow/final.def``, keeping placement, clock tree, pins, pin order,
outline and ports):

=================  ======  ======
Figure             Value   Goal
=================  ======  ======
``cells_moved``    0       0
``cells_added``    40      200
``cells_removed``  0
``cells_resized``  0
``nets_rerouted``  93      400
=================  ======  ======

Before and after
----------------

Sign-off figures of release 1.1's configuration and of the ECO's, from the
closing run ``h1`` (the same as in run ``k1``). Hold at FF under 5 ps was counted with the project's
timing session on sign-off's FF parasitics, whose worst hold reads 1.9 ps
under sign-off's.

==========================================  =============  =============
Figure                                      Release 1.1    Release 1.2
==========================================  =============  =============
Placed cells                                58,125         58,165
Cell area (um2)                             8,373.5        8,377.1
Power at the workload (mW)                  52.27          52.27
Setup at SS in ``func`` (ps)                +54.9          +54.9
Setup at FF in ``func`` (ps)                +270.5         +271.0
Hold at FF (ps)                             +7.0           +7.5
Hold at SS (ps)                             +17.9          +18.4
FF hold endpoints under 5 ps                0              0
FF hold endpoints under 10 ps               359            358
Setup at the counter registers, SS (ps)     +134.3         +82.2
Worst data slew (ps)                        75.0           75.0
DRC, LVS                                    PASS           PASS
Nets rerouted                               (start)        93
Wire (um)                                   726,130        726,442
Vias                                        525,545        525,933
Clock skew, transition (own check, SS)      63.6, 35.9     63.6, 35.9
==========================================  =============  =============

The counter figure is the stage's own. The new paths run from the late and
abort registers through the adder's carry chain, the carry inverter and an
AO21 to the D pins, or through ``d[15]`` and an AO21, and none of them is
among the design's worst.
