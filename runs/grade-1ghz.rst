The 1 GHz grade
===============

The 1 GHz grade is release 1.2's RTL, ECO 1 included, laid out anew at a
1.0 ns core period in release 1.1's outline, with its pins and M9 straps
(see the specification's section "Speed grade at 1 GHz"). It is built by
``make grade-layout`` into ``build/grade1ghz`` with the settings of
``flow/grade_1ghz.tcl``, and signed off with ``signoff/are_top_1ghz.toml``.
Runs ``t0`` to ``t9`` were trials on the way to the grade's settings, each
timed by sign-off's ``slack`` and ``electrical`` checks where it reached
GDS, and run ``k1`` was a whole sign-off of run t7's layout. Their folders
were scratch copies and are gone. The figures below are from their logs.

.. image:: ../doc/images/are_top_1ghz.png
   :alt: Routed 1 GHz grade (run t9), 306 x 204 um, with release 1.1's macros, channels, pins and pass-through
         columns, and the clock trunk on M6 (cyan) and M7 (pink) (make picture-grade)

Placement at 1.0 ns (run t0)
----------------------------

With release 1.1's settings and synthesis at 1.0 ns, the placed design
missed by 94.7 ps at 50 endpoints on the extraction rules' estimates
(-71.1 ps on the average wire of the placed timing report). The repair of a
few cells at a time changed nothing. ``report_failing_paths`` put the
misses in three classes::

   u_combiner.g_lane[2].u_lane.select_shift  from u_combiner.load   -71.1  logic 647.6  buffer 268.8
   g_child[5].u_sram_in.u_macro/we_in         from row_index         -55.7  logic 355    wire 300
   u_combiner.g_lane[2].u_lane.add_shift      from align_subtract    -26.2

The combiner's ``load`` flag reached the lanes through a serial chain of
three fanout buffers (BUFx3, BUFx5, BUFx6f, 200 ps) that the slew repair
had built, and the write enable of child 5's macro ran 200 um from the
south band up the macro's pin edge on five BUFx3 repeaters. A repair that
sizes and buffers every cell together rebuilt both and left no endpoint
within 60 ps of failing, for 4.6% more placed cell area (7,551 to
7,899 um2), 20,423 cells resized and 6,335 of them to another threshold
voltage. The SLVT share at placement fell from 5.2% to 3.3%. That repair is
the grade's first setting.

Full layout (run t1)
--------------------

The whole flow with that repair reached the ECO round at +10.2 ps of setup
and +10.1 ps of FF hold on its own extraction, and sign-off read setup at
SS +14.4 ps and FF +145.8 ps, with hold misses of 0.7 ps at SS (one
endpoint) and 0.5 ps at FF (seven), all at the child links' input registers.
The ECO round stopped on 13 clock pins over 40 ps::

   over core_clk_trunk_1_4_1/A 43.5 ps
   over core_clk_trunk_1_4_2/A 42.9 ps
   over u_combiner.g_lane[1].u_lane.operand_q[8]$_DFF_P_/CLK 40.0 ps

The trunk balance had slowed a level-two node to a BUFx8 within its 34 ps
on the estimates, and its routed net of 70.5 um to two BUFx16f repeaters
read 9.5 ps more. The lanes' operand gates drove 30 flops that the repair
had taken to SDFHx4 (2,301 of them in all, against 246 in release 1.2),
whose clock pin takes 0.58 fF against 0.45 fF. The fixes were to keep the
x3 and x4 flops out of the placement's repair and to have the balance keep
30 ps. For the hold misses the ECO round's hold margin went from 10 to
15 ps.

Hold margin on ports (runs t2 and t3)
-------------------------------------

Run t2 met hold (FF -0.5 became +12.5 ps on the round's extraction) but
sign-off read setup at SS -28.5 ps at the egress's clock gates::

   parent_ready (in)                 0.8589
   buf52771/Y (BUFx2_ASAP7_75t_R)     0.8879
   hold54678/Y (HB2xp67_ASAP7_75t_R)  0.9577
   u_egress.u_first_gate.u_cell_part_9/ENA   1.1628   slack -0.0285

The round's hold repair had put an HB2 on ``parent_ready`` ahead of its
split (63 ps), for registers behind it, and the clock gate enables behind
it paid for it. Run t3 kept the margin of 10 ps and padded only the
register pins that input ports reach, by one HB1 at the pin wherever the
pin's setup at SS had 60 ps, after the round's repair: 1,383 pins in three
rounds. Sign-off then read setup +0.7 ps at SS, at
``child_flit_valid[7]`` into its input gate, and hold +6.5 ps at FF and
+23.9 ps at SS. The review of the plan (finding G6) showed that the routing
stage's hold repair could still pad a port's net ahead of its split, so from
run t6 on both the routing stage and the ECO round pad the port pins first,
and their hold repair finds nothing left on the ports' nets.

Macro clock (runs t3 to t5)
---------------------------

Run t3's ECO round stopped on one clock pin, the input of the buffer at
child 5's macro clock pin, at 40.3 ps. Placement had left the macro's gate
98.7 um away (at 200.7, 142.8 um against 198.6, 186.8 um in release 1.1),
pulled toward the enable's logic. Run t4 moved the buffer halfway, and the
macro's own pin then read 58.0 ps, since the buffer drives the pin's 25 fF
over 49 um. Run t5 kept the buffer at the pin and put a repeater halfway,
and stopped in the clock tree stage: the step that finds a gate's macro
looked one buffer deep. With the search taking up to three buffers, run t6
built the tree.

Clock gates (runs t6 and t7)
----------------------------

Run t6 routed with every setting above and passed sign-off's ``slack``,
``electrical`` and ``clocks`` checks: setup +3.0 ps at SS, hold +12.7 ps at
SS and +6.8 ps at FF, power 61.87 mW and static drop 1.63% (this power run
still took release 1.1's macro additions scaled with the clock). Its own
clock transition check read 39.5 ps at SS at a flop of lane 1's operand
gate, which drives 30 flops that the grade's placement spreads wider than
release 1.1's. The power run also gave the macros' own power at 1 GHz
(0.837 mW mean for an ingress macro, 0.799 mW for an output macro), from
which the configuration's additions were set so that the macros count 3.53
and 1.765 mW.

Run t7 let a gate take at most 28 flops. The worst clock pin read 37.6 ps,
and sign-off read setup +9.7 ps at SS, hold +20.3 ps at SS and +7.5 ps at
FF, but its electrical check failed on one piece of the pass-through hop::

   fail slew/func/SS: 1 pins over; worst pass_repeater_283_3/A 0.08064 ns (at most 0.08)

The whole sign-off of that layout (run k1) passed every other check, the
goals among them (62.56 mW, 8,786.2 um2, 61,105 placed cells), and failed
the record, since ``runs/signoff.csv`` had no row for the grade yet. The
piece is 64.4 um of straight M6 between two INVx6 repeaters, as in
every layout, and reads 6 ps more than the hop's worst piece of run t6
(74.9 ps at ``pass_repeater_474_4/A``) from what the new gate groups put
beside it. The hop's cells and nets are held, so no repair mends it (the
open item of the hop's slew margin). The grade keeps 30 flops a gate, the
layout of run t6, whose worst clock pin stays within 0.5 ps of the limit.

The worst setup paths of t6 and t7 run from ``child_flit_valid`` into the
input registers' clock gates, the class that the review's finding G5 named:
the pin has about 180 ps to the gate's enable, and the path is already a
port buffer, four inverters, an OR2 and three BUFx12f, all SLVT. No later
setting moves it. The RTL change that would take it out is a flit register
ahead of the gate's enable.

Pins (runs t8 and t9)
---------------------

Run t8 is run t6's settings built again, byte for byte the same layout.
Its hand-off views were the first of the grade, and the comparison of its
abstract with release 1.2's failed on 2,230 lines::

   <         RECT  106.752 204.036 106.776 204.12 ;
   ---
   >         RECT  107.616 204.036 107.64 204.12 ;
   CHECK lef_lines_changed_outside_obstructions 2230 0 FAIL

The floorplan places the north and south pins within their stretches by
the cells that they connect to, and the grade's netlist is another, so the
pins moved by up to a few microns. From run t9 on the grade's floorplan
takes every signal pin from release 1.1's floorplan DEF, at its layer,
place and size (2,670 pins, none different when read back). With the pins
so, sign-off read setup +15.7 ps at SS, hold +25.0 ps at SS and +6.6 ps at
FF, and its electrical check passed (worst data pin 73.2 ps at a repair
buffer). The flow's extraction read the worst clock pin at 37.3 ps.

Placement of the grade as released
----------------------------------

With the settings of run t9, the placed design's own timing report
(``make grade-place``) reads::

   timing: mode func, corner SS, placed, estimated wires
   timing: setup wns 30.0 ps, tns 0.0 ps

so the grade went to the clock tree and routing with 3% of the period in
hand, where run t0 missed by 9.5%.

Closing run h2
--------------

Run h2 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 836a0b5, from a
clean clone beside the project. Its grade's layout is run t9's byte for byte,
and release 1.1's and ECO 1's layouts are release 1.2's byte for byte (DEF
and netlists). The grade's sign-off ended with::

   SIGNOFF PASS are_top_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the grade's rows of ``runs/signoff.csv``. Its own checks all
passed::

   CHECK clock_slew_ps_func_SS 37.3 40 PASS
   CHECK clock_slew_ps_func_FF 29.3 40 PASS
   CHECK core_clock_skew_ps_SS 65.9 80 PASS
   CHECK core_clock_skew_ps_FF 42.9 80 PASS
   CHECK hold_slack_ps_FF 10.1 0 PASS
   REPORT hold_endpoints_under_5ps_FF 0 ()
   CHECK slvt_share_pct 4.53 28 PASS
   CHECK trunk_m6_m7_pct_core_clk 97.15 95 PASS
   CHECK trunk_m6_m7_pct_fab_clk 99.00 95 PASS
   CHECK scan_chains_failed 0 0 PASS
   CHECK reset_unknown_outputs 0 0 PASS
   CHECK placed_cells 61370 66000 PASS

The grade's hand-off views (``build/handoff_1ghz``) passed every check:
the pass-through latency of two abutted copies (0 errors in 398 and 396
cycles), the abutment of its 576 pin pairs, the stand-alone constraints, and
the comparison of its abstract with release 1.2's, which found no line
changed, obstructions included::

   pins 2672, lines changed in all 0
   CHECK lef_lines_changed_outside_obstructions 0 0 PASS

and failed, as it must, on a copy with one pin moved (2 lines). OpenSTA on
the grade's views reads (ps)::

   timing func SS: setup 11.0 ps, hold 26.2 ps
   timing func FF: setup 155.2 ps, hold 4.7 ps
   timing shift SS: setup 789.6 ps, hold 27.1 ps
   timing shift FF: setup 904.7 ps, hold 12.2 ps

Sign-off reads setup +15.7 ps at SS and hold +6.6 ps at FF. The hand-off
timing counts port delays from the clock edge at the port, so port paths
read some picoseconds worse there (see the integration notes).

Release run r5
--------------

Run r5 is ``make signoff SIGNOFF_FLAGS=--release`` at commit e36342c, the
commit that records run h2, from a clean clone beside the project. Its
three layouts are run h2's byte for byte (release 1.1's DEF sha256 503f2623,
ECO 1's dffa7912), and every check line reads as in run h2; only the order of
the hand-off lines differs. The sign-off ended with::

   SIGNOFF PASS are_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS are_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS are_top-eco1: 31 passed; not applicable: antenna, rebuilt, levels

with the lock and the record passing in each (``signoff-r5-summary.txt``).
It took 86 minutes on this machine, against run h2's 53.

Release 1.2 at 850 MHz against the grade, both from run h2 (sign-off's
figures, but the rows marked "own", which are the project's checks on the
flow's extraction):

================================================  =====================  =====================
Figure                                            850 MHz, release 1.2   1 GHz grade
================================================  =====================  =====================
Placed standard cells (own cell report)           58,165                 61,370
Cell area, um2                                    8,377.1                8,800.6
SLVT share of cells (own)                         5.78%                  4.53%
Power at the workload, mW                         52.27                  62.70
Setup slack at SS in ``func``, ps                 +54.9                  +15.7
Setup slack at FF in ``func``, ps                 +271.0                 +152.9
Hold slack at FF, ps                              +7.5                   +6.6
Hold slack at SS (with the aging derate), ps      +18.4                  +25.0
FF hold endpoints under 5 ps (own)                0                      0
Core clock skew at SS and FF (own), ps            63.6, 44.4             65.9, 42.9
Clock transition at SS and FF (own), ps           35.9, 27.6             37.3, 29.3
Clock trunk on M6 and M7, core and fabric (own)   96.60%, 98.32%         97.15%, 99.00%
Static drop, VDD and VSS                          1.36%, 1.43%           1.63%, 1.66%
Global-route overflow                             0                      0
Router violations (DRC)                           0                      0
Wire length, um                                   726,442                737,088
Hold cells of the repair                          3,613                  4,164, and 2,914 pads
                                                                         at input port pins
================================================  =====================  =====================

What was not checked: the grade's figures that rest on the SRAM macros are
estimates, as release 1.2's are (typical-only timing views, power from the
Liberty plus a fixed figure). The grade's bench at 1.0 ns runs the crossing
test at a fabric ratio of 7 and not at 4, which release 1.2's configuration
runs on the same RTL.
