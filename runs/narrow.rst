Release 1.6: the derivative in a narrower outline
=================================================

Release 1.6 adds ``are_top_narrow``, release 1.2 (ECO 1 included) laid out
anew at 850 MHz in an outline of 275.508 x 204.12 um for the switch's
narrower slot, with release 1.1's pass-through pins and M9 strap pattern
and spare cells in its base (the specification's section "Derivative in a
narrower outline"). Its sources and design description are ECO 1's, so its
bench, coverage and mutants are those of ECO 1's configuration. ``make
narrow-layout`` builds it under ``build/narrow`` with the settings of
``flow/grade_narrow.tcl``. Runs ``n1`` and ``n2`` built it in the working
tree, and the closing run ``h5`` built it from a clean checkout at commit
d3e8250 with the same layout, DEF byte for byte (sha256 077d39ef...). The
figures below are from their logs and reports.

Lock
----

The configuration first ran with release 1.1's limits included in place of
its own, and the lock check failed as it must::

   FAIL  lock         2 of 3 items passed, 0 s
           fail limits: 1 locked limits files of this name are not included: signoff/are_top_narrow.limits.toml

With its own limits the lock passed (3 of 3).

First layout (run n1)
---------------------

Run ``n1`` took release 1.1's settings with the narrower core (269.028 um,
4,982 sites) and spare cells. The floorplan read 58.03% utilization, and
every pass-through pin came out at release 1.1's place, which the floorplan
check compared shape by shape (1,152 pins). After placement setup read
+11.7 ps at SS on the estimates with an ideal clock (release 1.1: -0.5 ps),
and the floorplan check passed. The center column was fuller than release
1.2's but kept some empty rows.

The global route began with 21,558 tracks of overflow and ended with none,
detailed routing with no violation, and the ECO round with setup +50.2 ps
and hold +10.0 ps. The round stopped on the clock transition::

   eco: worst clock transition 91.6 ps at g_child\[2\].u_sram_in.u_macro_clock/A, 7 pins over 40 ps
   over core_clk_trunk_2_2_1/A 44.9 ps
   over core_clk_trunk_2_2_2/A 41.6 ps
   over core_clk_trunk_4_4_3/A 42.3 ps
   over g_child\[2\].u_sram_in.u_macro_clock/A 91.6 ps
   over g_child\[1\].u_sram_in.u_macro_clock/A 75.0 ps
   over g_child\[5\].u_sram_in.u_macro_clock/A 69.7 ps
   over g_child\[6\].u_sram_in.u_macro_clock/A 46.2 ps

Two causes. First, the gates of the four upper ingress macros stood 117 to
178 um from the buffers at their clock pins (release 1.1: 48 to 66 um),
because the rows beside the output macros, where release 1.1's placement
had put them, keep 4.1 um in place of 19.4 um. Each of those gates drives
its macro alone. Second, two trunk nodes: the balance had slowed node
``core_clk_trunk_2_2`` to a BUFx12f at 34 ps on the estimates, and its
routed net read 44.9 ps at a load 48 um away, and node ``core_clk_trunk_4_4``
at full size reached 86 um to a load in the east pass-through column.

Fixes, all in ``flow/grade_narrow.tcl``: the clock tree stands a gate that
drives one macro alone beside the buffer at the macro's pin
(``macro_gate_at_pin``, a new option of the tree stage), so that the trunk
carries the clock there; the balance keeps 30 ps, as the 1 GHz grade's does;
and a trunk branch longer than 80 um takes a repeater.

Second layout (run n2)
----------------------

Run ``n2`` met every target. The ECO round ended with setup +50.0 ps, hold
+10.1 ps, no slew or load miss and the worst clock pin at 37.3 ps
(``fab_clk_root/A``). The global route began with 21,738 tracks of overflow
and ended with none; its last edges over their adjusted capacity lay at the
east quad's select region, each with free tracks. Detailed routing ended
with no violation.

The center column holds 5,147 um2 of standard cells on 10,820 um2 of rows
(47.6%), against release 1.2's 5,585 um2 on 16,948 um2 (33.0%, run h3).
The moved gates' enables kept 69.3 to 97.9 ps of setup at SS on the own
check's extraction, and every macro's clock led the latest register by 23
to 55 ps.

The whole sign-off passed every check but two. The IR check could not run,
since the shared feed points lay on release 1.1's straps beyond the
narrower die::

   ERROR ir           0 of 2 items passed, 468 s
   drop/VDD: power.sources: ['M9', 295.74, 25.0] lies on no wire of VDD

and the record had no row for the new configuration, which the closing
run writes. The feed points went into a file of their own for the five
configurations of the wide outline, and the derivative's configuration
names its own, every 50 um on its 11 straps of each rail. The IR check
alone then passed on the same layout (1.41% VDD, 1.58% VSS).

Hold cells by class against release 1.2's (run h1):

=====================  ==========  ==========
Class                  Release     Derivative
                       1.2         (n2)
=====================  ==========  ==========
port inputs            2,172       2,413
macro inputs           917         1,295
scan shift             432         322
functional             87          54
scan and functional    5           1
all                    3,613       4,085
=====================  ==========  ==========

No class grows by more than half. The macro inputs grow by 41%, and by
source the input SRAM wrappers take 250 hold cells against 53. The tree
lets a macro's gate climb the trunk toward its hold target only while the
next net up stays within the balance's slew, now 30 ps, and in run ``n2``
seven of the ten macros stayed at their gate's level (release 1.1: every
macro climbed one or two levels). Their inputs read -7.0 to -22.9 ps of hold
on the tree's estimates, and the hold repair padded them.

Figures
-------

Release 1.2 against the derivative. Release 1.2's figures are those of
run h4 (its layout is run h3's); the derivative's are those of run ``n2``,
sign-off's where the row does not name the own checks.

=====================================  =======================  =======================
Figure                                 Release 1.2              Derivative (n2)
=====================================  =======================  =======================
die area                               62,497.5 um2             56,236.7 um2
                                       (306.18 x 204.12 um)     (275.508 x 204.12 um)
starting utilization                   52%                      58.03%
placed standard cells (cell report)    58,165                   60,901
spare cells                            none                     1,155 gates and 154
                                                                ties in 77 clusters
                                                                (145.95 um2)
cell area                              8,377.1 um2              8,650.7 um2
power at the workload                  52.27 mW                 52.11 mW
setup at SS, func                      +54.9 ps                 +53.0 ps
setup at FF, func                      +271.0 ps                +285.8 ps
hold at FF and SS                      +7.5 and +18.4 ps        +7.5 and +22.2 ps
hold at FF and SS, own check           +7.4 and +8.9 ps         +10.1 and +23.0 ps
FF hold endpoints under 5 ps (own)     0                        0
hold cells                             3,613                    4,085
core skew, own check SS and FF         63.6 and 44.4 ps         54.0 and 39.5 ps
core skew, sign-off                    44.7 ps                  31.4 ps
clock transition, SS and FF            35.9 and 27.6 ps         37.3 and 29.0 ps
trunk on M6 and M7                     96.60% and 98.32%        96.95% and 98.47%
static IR drop, VDD and VSS            1.36% and 1.43%          1.41% and 1.58%
global-route overflow                  0                        0
DRC                                    PASS, 0 violations       PASS, 0 violations
wire length                            726,442 um               722,404 um
SLVT share                             5.78%                    4.74%
data transition                        75.0 ps                  73.4 ps
=====================================  =======================  =======================

Every own check passed on run ``n2``: clock transition and skew by mode and
corner, hold margin, SLVT share, trunk layers, the floorplan check with the
derivative's outline and release 1.1's pass-through pins, scan shift
through all 24 chains, four-state reset of the RTL and the netlist, and the
spare check (every kind within 22.06 um of every register, 10,247
flip-flops).

Closing run (h5)
----------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone beside the
project at commit d3e8250 built the derivative from synthesis to GDS beside
the other five layouts, and its whole sign-off, with the derivative's feed
points, gave::

   SIGNOFF PASS are_top_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures are run ``n2``'s, IR included (1.408% VDD, 1.581% VSS). The
planted fault was caught (``pass_pin_moved``: "the command exited with 1
and printed 'CHECK abutment_height_mismatches 1 0 FAIL'"), the own checks
and the cell report passed (60,901 placed cells, ``cells-h5-narrow.rst``),
and so did the hand-off checks on the derivative's views: the pass-through
latency of two abutted copies (two cycles, in 398 and 396 cycles), the
abutment of two copies and of a row of release 1.2, the derivative and
release 1.2 again (576 pin pairs each, on one layer and height), the views'
constraints, and the trunk report. The whole run took 128 minutes.

The release run ``r8``, ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone beside the project at commit 50ab110, which records run
``h5``, built the same six layouts byte for byte and gave "SIGNOFF PASS
are_top_narrow: 30 passed" with the lock and the record passing, in 130
minutes (``signoff-r8-summary.txt``).
