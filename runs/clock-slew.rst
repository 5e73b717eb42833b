Clock slew of the 850 MHz block at SS
=====================================

Release 1.11 mends one clock net of the 850 MHz block (``are_top-base2``),
whose far pin was over the specification's clock slew limit of 40 ps at SS,
and moves the own checks of every layout onto parasitics that price the vias
as sign-off's extraction does. This record gives the report, the cause, the
trial, the change and the runs that checked it.

The report
----------

A run of commit d357276 from a clean checkout, judged against the SDC's
clock-path limit (``set_max_transition -clock_path 40``), found in
``are_top-base2``:

- ``electrical:slew/func/SS``: 1 pin over, ``core_clk_repeater_2_1_1/A`` at
  0.04256 ns (at most 0.04), over the SDC's limit on clock paths;
- ``electrical:slew/shift/SS``: the same pin and figure.

The sign-off command here (1.6d) passes these: its ``electrical`` items
judge the data limit of 80 ps (run y1: "0 pins over; worst
pass_repeater_92_3/A 0.07382 ns (at most 0.08)"), and its ``clocks`` check
judges clock slew at TT only, and at register clock pins only (run y4:
"slew/func/TT: 25.475 ps (at most 40) ... 0 of 10257 pins over"). The SS
limit at every pin of the trees rests on the own check ``clock_slew_ps``
(``scripts/check_clock_slew.tcl``), which read 38.0 ps at SS in release
1.10's runs.

Cause (run y1)
--------------

Run y1 rebuilt the 850 MHz block at d357276 on this machine (``make
base2-layout``, 4 minutes; final DEF sha256 d12afb8f, release 1.10's) and
ran ``signoff run signoff/are_top_base2.toml --only electrical`` (PASS, as
above). The own clock slew check, given sign-off's parasitics of that run
(``parasitics/SS.spef``) in place of its own, failed: 42.6 ps at
``core_clk_repeater_2_1_1/A``, the only pin over 40; the next were 39.20 ps
(``g_child[1].u_ingress.u_input_gate.u_cell/CLK``, on the leaf net
``core_clk_leaf_35_net``), 37.88 and 37.41 ps.

The two extractions differ in the vias. Sign-off's extraction script, in its
run folder, gives each cut layer a resistance per cut before it extracts
(V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 6.3: the kit's
``setRC.tcl`` values, there in kilohms); the technology LEF gives them none.
The own checks' parasitics came from the place-and-route tool's extraction,
which leaves the vias' resistance out: with the same resistance set on each
cut layer in its session, its parasitics gave the same slews as without
(36.57 ps at the pin). OpenROAD's extractor takes it: with the kit's values
it wrote the same SPEF as sign-off's extraction (every line but the header
equal) and the pin read 42.57 ps; without them it read 38.41 ps. So the
vias account for about 4 ps at the pin and the extractors' other
differences for about 2.

The net is ``core_clk_trunk_2_net``: a BUFx16f node of the core clock trunk
at (63.3, 167.7) um drives the first repeaters of its four branches, at 50.5
um to the west, 47.7 and 38.7 um to the east and 11 um to the north,
through 98 um of M6 at its minimum width (32 nm) and single-cut via stacks.
At SS the node's output reads 30.0 ps, and the far western pin 36.6 ps
without the vias and 42.6 ps with them. The trunk's sizing, planned on the
placement's estimates with a slew target of 34 ps, and the ECO round, which
reports the clock slews on the router's extraction, both saw it under the
limit.

Trial (run y2)
--------------

In a scratch copy of the ECO round's database, ``core_clk_trunk_2_net`` and
``core_clk_leaf_35_net`` were given a rule of double width and double
spacing on M6 and M7, their wires were taken off and both were routed
again: no router violation, and on OpenROAD's parasitics with the vias
priced the western pin fell below 36.1 ps and out of the worst ten, while
the leaf net's pin moved from 39.20 to 39.14 ps (its wire lies mostly below
M6). The stage that was committed reroutes only nets with a pin over the
limit.

The change
----------

- ``scripts/extract_layout.tcl`` runs in OpenROAD from the layout's DEF,
  with each cut layer given the kit's via resistance
  (``scripts/via_resistance.tcl``, which reads them from ``setRC.tcl`` and
  stops where it finds none). The own clock slew, clock skew and hold
  checks of every layout read its parasitics.
- ``flow/clock_mend.tcl``, the stage ``12_clock`` after the ECO round where
  a configuration sets ``CLOCK_MEND=1`` (the 850 MHz block only): it reads
  the ECO round's database with that extraction of its DEF
  (``11_eco_vias.spef``), walks the clock trees from the ports, and routes
  every clock net that reaches a pin over the limit at SS again under the
  rule of the trial. No cell changes or moves; the stage stops if the router
  leaves a violation, and writes a design with no pin over the limit as it
  came. The final database, DEF, netlist and GDS are this stage's.
- ``scripts/clock_tree_pins.tcl`` holds the walk of the trees that the check
  and the stage share.
- In the 850 MHz block the stage rerouted ``core_clk_trunk_2_net`` alone,
  and the router laid the wires of 50 other nets anew around it (most of
  them pieces of the pass-through hop); no cell changed. On the new
  extraction the node's output reads 23.7 ps in place of 30.3, the western
  pin 30.9 ps in place of 42.6, and the four branch inputs are reached 2 to
  5 ps earlier at SS.
- The other layouts keep their stages, and their DEFs are release 1.10's.
  Their own checks' figures change with the extraction (run y5).

Checks of the change: on the ECO round's database, unmended, the own check
with the new extraction fails at 42.6 ps (run y3). The stage's guard against
router violations stopped it when a stand-in for the router added one line
to the router's report (run y6), and the via helper stopped OpenROAD when
given a settings file without via layers (run y7).

Runs
----

====  ==============================  ==============================================================
Run   Commit, tree                    What it gave
====  ==============================  ==============================================================
y1    d357276, working tree           the 850 MHz block's layout as release 1.10 (DEF d12afb8f);
                                      sign-off ``--only electrical`` PASS; own clock slew check
                                      38.0 ps on the router's parasitics, 42.6 ps FAIL on sign-off's;
                                      the router's extraction unchanged by cut layer resistance;
                                      OpenROAD's with the kit's via resistance equal to sign-off's
y2    d357276, scratch copy           two clock nets rerouted under double width and spacing on M6
                                      and M7: no violation, the western pin below 36.1 ps
y3    b458dd2 but comments            own clock slew check on the unmended ECO database with the new
                                      extraction: FAIL, 42.6 ps, 1 pin over
y4    b458dd2 but comments            ``make base2-signoff SIGNOFF_FLAGS=--record``: the stage
                                      rerouted ``core_clk_trunk_2_net`` (DEF d45e9d7f); SIGNOFF PASS
                                      are_top-base2, 29 passed, faults 4 of 4; setup +52.0 ps at SS
                                      (was +56.9), hold +6.1 ps at FF and +9.3 ps at SS, power
                                      52.54 mW, wire 730,163 um; own checks: clock slew 39.2 ps SS,
                                      30.5 ps FF; skew 58.5 and 41.8 ps; hold 3.8 ps SS, 4.6 ps FF;
                                      59,744 placed cells; its rows of ``runs/signoff.csv``
y5    b458dd2 but comments            own checks of release 1.1, the grade and both derivatives on
                                      the new extraction (DEFs as release 1.10): all passing
                                      (figures below)
y6    working tree, scratch copy      the stage with one planted router violation: stopped
y7    working tree, scratch copy      the via helper with no via layer: stopped
y8    b458dd2 but comments            the hand-off SPEF of the mended block for SS: worst clock pin
                                      38.03 ps; the rerouted pin 31.30 ps, and 32.80 ps on the same
                                      extraction of the unmended database
====  ==============================  ==============================================================

Own checks on the new extraction (runs y4 and y5), SS and FF:

=========================  ================  ================  =================
Layout                     Clock transition  Core skew         Hold slack
=========================  ================  ================  =================
Release 1.1                36.0, 28.2 ps     65.8, 46.2 ps     +7.7, +5.6 ps
850 MHz block, mended      39.2, 30.5 ps     58.5, 41.8 ps     +3.8, +4.6 ps
1 GHz grade                36.4, 28.2 ps     64.5, 38.5 ps     +19.4, +7.4 ps
256x128 derivative         37.9, 31.0 ps     63.0, 37.4 ps     +15.2, +8.2 ps
Narrow derivative          37.2, 25.1 ps     54.1, 36.0 ps     +11.1, +4.0 ps
=========================  ================  ================  =================

Left as it is
-------------

- The ECO round of every layout still judges on the router's extraction.
  Its slew margin of 12% covers the difference on data nets (sign-off's
  worst data slew of the 850 MHz block is 73.8 ps of 80), and changing it
  would lay out every configuration anew.
- The hand-off SPEF files are the router's extraction, so a switch top that
  times the block with them reads some clock slews low. Run y8 wrote the
  mended block's SPEF for SS with the hand-off target: its worst clock pin
  read 38.03 ps (sign-off's extraction: 39.2 ps) and
  ``core_clk_repeater_2_1_1/A`` 31.30 ps (30.88 ps). The same session's
  extraction of the unmended ECO database read that pin at 32.80 ps,
  against 42.57 ps on sign-off's (README, open items).
- The 850 MHz block's worst clock pin after the mend reads 39.2 ps, on the
  leaf net ``core_clk_leaf_35_net``, which the stage leaves since it is under
  the limit.
