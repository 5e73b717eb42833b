Integration notes
=================

These notes are for the switch top that places eight copies of ``are_top``,
one per port group. The ports and registers are in :doc:`interface`.

Release 1.2
-----------

Release 1.2 is release 1.1 with functional ECO 1, which makes ``ABORTS`` and
``LATE`` stop at 0xFFFF (see :doc:`interface`). It is made on release 1.1's
routed layout, so the block's outline, pins, clock tree, scan chains and
timing at its ports stay as they were. For the switch top:

================  ============================================================
View              Change from release 1.1
================  ============================================================
LEF               none. ``make handoff`` writes the abstract from both layouts
                  and compares them line by line (``check-lef-unchanged``,
                  ``reports/lef_unchanged.log``), and the two files have the
                  same SHA-256
netlist           40 cells and 40 nets added inside, 32 register D pins moved
                  to the new nets. Ports and scan chains are unchanged
GDS               the 40 cells in place of 124 filler cells, and the wires of
                  93 nets (77 that the ECO touches and 16 that the router laid
                  anew)
SPEF              the parasitics of those nets and of their neighbors
Liberty           values differ in the last digit (the block's mean clock
                  arrival moved by less than 0.01 ps). No arc is added or
                  removed
SDC               the reference register of the port budgets and its arrivals
                  moved by 0.1 ps
``derate.tcl``    none
================  ============================================================

The hand-off timing reads the same setup at SS (+30.0 ps), and hold at FF
moves from +9.5 to +10.1 ps in ``func``.

The 1 GHz grade
---------------

Release 1.3 adds a 1 GHz grade of the block: release 1.2's function with
``core_clk`` at 1.0 ns, in the same slot (see the specification's section
"Speed grade at 1 GHz"). It is a layout of its own, made from the same RTL,
and ``make handoff`` writes its views into ``build/handoff_1ghz`` beside
release 1.2's in ``build/handoff``. For the switch top:

================  ============================================================
Item              The 1 GHz grade against release 1.2
================  ============================================================
LEF               the same outline, the same pins in the same places and the
                  same M9 straps of VDD and VSS. ``check-lef-outline``
                  compares the two abstracts with their obstructions left
                  out, and finds no line changed
                  (``reports/lef_outline.log``)
GDS, netlist,     a layout of its own: other cells, wires and names inside,
SPEF              the same ports and scan chains (24, of 437 to 438 and 193
                  flops)
Liberty           the grade's own timing views, by mode and corner, written
                  from the constraints at 1.0 ns
SDC               ``core_clk`` at 1.0 ns. The port budgets are the same
                  times from the mean clock arrival (child links 640 and
                  590 ps, parent port 470 and 530 ps, pass-through 530 ps
                  each way), so they take a larger share of the period
``derate.tcl``    none
================  ============================================================

What the top must change to take the grade:

* its own constraints: ``core_clk`` at 1.0 ns at every copy of the block,
  with the same uncertainty, and the grade's SDC and Liberty for each copy,
* the timing between a block's ``pass_out`` and its east neighbor's
  ``pass_in`` at 1.0 ns. The pass-through keeps its two register stages, its
  latency of two cycles and its budgets of 530 ps each way from the mean
  clock arrival, which now leave a 1,000 ps cycle 470 ps inside the block on
  the output side,
* the fabric clock: the bounds of 100 core cycles of the configuration and
  status crossings hold for a fabric clock from about 130 MHz up to 250 MHz
  with the grade (from 212.5 MHz at 850 MHz),
* firmware that sets ``TIMEOUT`` from a time, since the limit is in core
  cycles (16.78 ms at most at 1 GHz),
* the supply: the block takes 62.70 mW at the workload, against 52.27 mW,
  with its own static drop of 1.63% (VDD) and 1.66% (VSS) of the 2% per
  rail (run h2).

The top keeps the slot, the pins and their order, the M9 landing of its
grid, the scan ports and the AHB-Lite side at 250 MHz.

The grade's views are written and checked as release 1.2's are (below). In
run h2 its abstract matched release 1.2's line for line, the pass-through
latency of two abutted copies of its netlist was two cycles in 398 and 396
cycles, and OpenSTA on its views read the following (ps). Sign-off reads
+15.7 ps of setup at SS and +6.6 ps of hold at FF. The worst setup path at
SS runs from a child link's valid input into its input register's clock
gate, so it reads a few picoseconds worse in the hand-off timing for the
reason given under "Stand-alone constraints".

=====  ======  ===========  ==========
Mode   Corner  Setup slack  Hold slack
=====  ======  ===========  ==========
func   SS      +11.0        +26.2
func   FF      +155.2       +4.7
shift  SS      +789.6       +27.1
shift  FF      +904.7       +12.2
=====  ======  ===========  ==========

Release 1.4: spare cells and ECO 2 in the 1 GHz grade
-----------------------------------------------------

Release 1.4 puts spare cells into the 1 GHz grade's base and makes
metal-only ECO 2 on it (see the specification's section "Spare cells and
metal-only ECO 2"). ``make handoff`` writes the grade's views from ECO 2's
layout. Release 1.2 at 850 MHz and its views are unchanged.

What the switch top sees change is the behavior at ``TIMEOUT`` = 1. The
grade takes it in the core exactly as 2, so a round never aborts with an
empty missing mask. ``TIMEOUT`` still reads back what was written, 0 still
means no limit, and every other register and port behaves as in release
1.3. Firmware that runs on both grades can keep to 2 or more, which release
1.2 at 850 MHz still asks.

================  ============================================================
Item              The grade of release 1.4 against release 1.3's
================  ============================================================
LEF               the same outline, pins and M9 straps as release 1.2's
                  (``check-lef-outline``: no line changed). In run h3 the
                  whole abstract was release 1.2's byte for byte
GDS, netlist,     a new layout of the same RTL with 1,241 spare and tie cells
SPEF              in 73 clusters, and ECO 2's six changed nets on M1 to M4.
                  The same ports and scan chains
Liberty, SDC      the grade's own views at 1.0 ns, as in release 1.3
``derate.tcl``    none
Power             62.62 mW at the workload against 62.70 mW, with a static
                  drop of 1.59% (VDD) and 1.69% (VSS) (run h3)
================  ============================================================

The spare clusters stand in the rows among the registers of every unit: in
the ingress bands of both quads, the tracker and the lanes in the center
column, the egress under the parent pins and the pass-through columns. Every
spare input is tied low by a tie cell of its cluster, and every spare output
is open, so they draw leakage only. A later metal-only change of the grade
wires them in on M1 to M4 (``runs/eco-2.rst``), with the outline, pins and
every layer from V4 up kept, so the top's view of the block stays as it is.

The grade's views were written and checked as release 1.2's are (below). In
run h3 the pass-through latency of two abutted copies of ECO 2's netlist was
two cycles in 398 and 396 cycles, the 576 pin pairs abutted on one layer and
height, and OpenSTA on its views read the following (ps). Sign-off reads
+16.9 ps of setup at SS and +7.9 ps of hold at FF.

=====  ======  ===========  ==========
Mode   Corner  Setup slack  Hold slack
=====  ======  ===========  ==========
func   SS      +18.5        +16.2
func   FF      +148.7       +4.5
shift  SS      +789.9       +30.1
shift  FF      +904.8       +12.5
=====  ======  ===========  ==========

Release 1.5: the derivative with 256x128 ingress SRAMs
------------------------------------------------------

Release 1.5 adds ``are_top_sram128``, release 1.2 with each child's buffer
in two 256x128 SRAMs (see the specification's section "Derivative with
256x128 ingress SRAMs"). It drops into the place of release 1.2 in the
switch top. ``make handoff`` writes its views into ``build/handoff_sram128``
beside release 1.2's and the 1 GHz grade's.

Nothing changes at the pins. The derivative has release 1.2's ports,
registers, function, bench and throughput at 850 MHz, ECO 1's saturating
counters included, and the rule that ``TIMEOUT`` is 2 or more. Its
abstract has release 1.2's outline, pins (shapes, edges and order) and M9
straps, and in run h4 it was release 1.2's byte for byte, obstructions
included, since the abstract covers the core on every routing layer::

   1c24afeb17003d30b907f269106e0cb320c40649c68d94bd71c69322a642de64  build/handoff_sram128/are_top.lef
   1c24afeb17003d30b907f269106e0cb320c40649c68d94bd71c69322a642de64  build/handoff/are_top.lef
   pins 2672, lines changed in all 0
   CHECK lef_lines_changed_outside_obstructions 0 0 PASS

================  ============================================================
Item              The derivative against release 1.2
================  ============================================================
LEF               none (above)
GDS, netlist,     a new layout of the same RTL but the ingress wrapper: 18
SPEF              macros (16 ``fakeram_256x128`` halves and the two output
                  macros) in place of 10, and 1,394 spare and tie cells in 82
                  clusters. The same ports and scan chains
Liberty, SDC      the derivative's own, at 850 MHz, with release 1.2's port
                  budgets
``derate.tcl``    none
Power             53.67 mW at the workload against 52.27 mW, each half
                  counted at 1.5 mW, with a static drop of 1.48% (VDD) and
                  1.50% (VSS) against 1.36% and 1.43%
================  ============================================================

The 16 halves draw what release 1.2's eight ingress macros drew, 24 mW by
the specification's count, over the same area of the quads, and the top's
grid sees the block's supply on the same M9 straps. The spare clusters stand
among the registers of every unit, with inputs tied low and outputs open, so
that a later change of the derivative can be made in metal only, as the
1 GHz grade's ECO 2 was.

The views were written and checked as release 1.2's are (below). In run
h4 the pass-through latency of two abutted copies of the derivative's
netlist was two cycles in 398 and 396 cycles, the 576 pin pairs abutted on
one layer and height, and OpenSTA on its views read the following (ps).
Sign-off reads +62.6 ps of setup at SS and +3.5 ps of hold at FF.

=====  ======  ===========  ==========
Mode   Corner  Setup slack  Hold slack
=====  ======  ===========  ==========
func   SS      +59.5        +18.6
func   FF      +273.2       +7.9
shift  SS      +756.7       +31.9
shift  FF      +888.8       +11.9
=====  ======  ===========  ==========

Release 1.6: the derivative in a narrower outline
-------------------------------------------------

Release 1.6 adds ``are_top_narrow``, release 1.2 laid out anew for the
switch's denser row of port groups, whose slot is 275.56 x 204.12 um (see
the specification's section "Derivative in a narrower outline"). ``make
handoff`` writes its views into ``build/handoff_narrow`` beside the others.
It has release 1.2's ports, registers, function, bench and throughput at
850 MHz, ECO 1's saturating counters included, and the rule that
``TIMEOUT`` is 2 or more.

What the switch top sees change:

================  ============================================================
Item              The derivative against release 1.2
================  ============================================================
Outline           275.508 x 204.12 um (56,236.7 um2) in place of
                  306.18 x 204.12 um, so the row's pitch shrinks by 30.672 um
South pins        the child links in child order on M5 as before, each child
                  in an eighth of the shorter edge: x = 14.70 to 260.27 um
                  against 18.06 to 288.49 um
North pins        on M5 in the same order and the same shares of the edge:
                  AHB-Lite at x = 74.41 to 99.18 um (82.76 to 110.22), clocks
                  and resets 92.17 to 107.44 um (103.21 to 119.34), parent
                  125.29 to 150.83 um (122.51 to 166.19), scan 170.89 to
                  214.86 um (189.90 to 238.76)
M9 straps         the same width (1.6 um), pitch (25 um a rail) and offset
                  from the west edge, so VDD at x = 19.94 + 25k um and VSS at
                  7.44 + 25k um; 11 of each in place of 12
GDS, netlist,     a new layout of release 1.2's RTL with 1,309 spare and tie
SPEF              cells in 77 clusters; the same ports and scan chains
Liberty, SDC      the derivative's own, at 850 MHz, with release 1.2's port
                  budgets
================  ============================================================

What the top keeps: the height, the pass-through pins (shapes, layer M6,
heights and order) on the west and east edges, so that the derivative abuts
release 1.2's copies and its own in a row and the pass-through latency stays
exactly two core cycles, the edges of every other pin, the layers (signals on
M1 to M7, M8 and M9 power only), the strap pattern from the west edge, the
clocks, resets and port budgets. The top's feed points on the M9 straps fall
every 50 um on each of the 22 straps.

The views were written and checked as release 1.2's are (below). In run
h5 the pass-through latency of two abutted copies of the derivative's
netlist was two cycles in 398 and 396 cycles, and the abutment check passed
for two copies of the derivative (576 pin pairs on one layer and height)
and for a row of release 1.2, the derivative and release 1.2 again. Its
sign-off configuration plants a fault that moves ``pass_in[300]`` of the
derivative's abstract up by two M6 tracks, and the row's check then fails
with one height mismatch. OpenSTA on the views read the following (ps), and
sign-off +53.0 ps of setup at SS and +7.5 ps of hold at FF.

=====  ======  ===========  ==========
Mode   Corner  Setup slack  Hold slack
=====  ======  ===========  ==========
func   SS      +50.7        +23.0
func   FF      +280.4       +10.1
shift  SS      +833.5       +28.4
shift  FF      +921.4       +10.3
=====  ======  ===========  ==========

Release 1.7
-----------

Release 1.7 changes no view. The netlists, abstracts, SPEF, Liberty and SDC
of all four hand-off folders (release 1.2, the 1 GHz grade from ECO 2 and
the two derivatives) are release 1.6's byte for byte (run a1 in the working
tree, 86 files compared with release 1.6's release run), and so are the six
layouts' DEF. A GDS file differs from one run to the next only in the time
stamps of its library and cell headers, which the merge writes: a second
merge of the grade's DEF differed from the first in those 269 records
alone. Release 1.6's closing and release runs, too, wrote GDS files of
different checksums from the same DEF (their headers were not compared).

Release 1.8: the mended sources laid out anew
---------------------------------------------

Release 1.8 lays out every delivered configuration anew from the mended
sources (the specification's section "Layouts of the mended sources"), so
every view changes: the GDS, the netlists, the SPEF, the Liberty and the
abstracts' obstructions. What the switch top sees change:

================  ============================================================
Item              Release 1.8 against release 1.7
================  ============================================================
Function          a row held by case 6 or 7 stays held until its slot is
                  IDLE; ``CLEAR[c]`` acts only where child ``c`` is lost; a
                  core reset alone leaves both crossings' handshakes running
                  (:doc:`interface`)
``fab_rst_n``     also enters the core domain, through a second reset
                  synchronizer on ``core_clk``; the top constrains the pin as
                  before, since the block's bound of 1.0 ns from both reset
                  pins covers it
850 MHz block     laid out anew (``are_top-base2``) in place of ECO 1 on
                  release 1.1's layout; the outline, every pin and the M9
                  straps as release 1.1's (``check-lef-base``)
1 GHz grade       laid out anew with ECO 2's change in its base, in place of
                  ECO 2 on the grade's base; outline, pins and straps as the
                  850 MHz block's (``check-lef-outline``)
Derivatives       laid out anew, outlines and pins as release 1.7's
================  ============================================================

The ports, the registers, the outlines, the pins, the layers, the strap
patterns, the clocks and the port budgets do not change, and the
pass-through latency stays exactly two core cycles.

The views of all four were written and checked as before (``make
handoff`` in run b2): the 850 MHz block's abstract against release 1.1's
and the grade's and the 256x128 derivative's against the 850 MHz block's
(0 lines outside the obstructions), the pass-through latency of two abutted
copies of each netlist (two cycles), and the abutment of a row of the
850 MHz block, the narrow derivative and the 850 MHz block. OpenSTA on the
850 MHz block's views read the following (ps), and sign-off +56.9 ps
of setup at SS and +6.1 ps of hold at FF.

=====  ======  ===========  ==========
Mode   Corner  Setup slack  Hold slack
=====  ======  ===========  ==========
func   SS      +47.1        +8.8
func   FF      +262.9       +9.7
shift  SS      +864.4       +22.0
shift  FF      +934.5       +9.7
=====  ======  ===========  ==========

Release 1.9: the 256x128 derivative laid out again
--------------------------------------------------

Release 1.9 lays out ``are_top_sram128`` again with two changes of its
layout's settings (a repair of failing paths after placement, and a macro
gate far from its halves moved to their clock pins), so every view of that
derivative changes: the GDS, the netlists, the SPEF, the Liberty and the
abstract's obstructions. Its ports, registers, outline, pins, layers, strap
pattern, clocks and port budgets do not change, and the pass-through latency
stays exactly two core cycles. The views of the other configurations are
release 1.8's, from the same layouts (the release run r10 built every DEF
as runs b2 and b3 had).

The derivative's views were written and checked in the release run r10
(``make sram128-handoff``, ``runs/signoff-r10-summary.txt``): its abstract
against the 850 MHz block's (0 lines outside the obstructions), the
pass-through latency of two abutted copies of its netlist (two cycles), the
trunk on M6 and M7 (96.61% of ``core_clk``, 98.09% of ``fab_clk``) and its
stand-alone constraints on its views, with no name that matches nothing.
OpenSTA on its views read the following (ps), and sign-off +56.9 ps of
setup at SS and +6.6 ps of hold at FF.

=====  ======  ===========  ==========
Mode   Corner  Setup slack  Hold slack
=====  ======  ===========  ==========
func   SS      +52.1        +18.9
func   FF      +278.0       +8.8
shift  SS      +762.4       +36.2
shift  FF      +890.0       +11.2
=====  ======  ===========  ==========

Release 1.10: rules for a cleared child and for a fabric reset
--------------------------------------------------------------

Release 1.10 changes no view: synthesis of its sources gives release 1.9's
netlists byte for byte, since it changes only the crossings' assertions,
which are simulation only, comments and the testbench. What the switch top
and its software must now keep to:

================  ============================================================
Item              Release 1.10 against release 1.9
================  ============================================================
``CLEAR[c]``      in each slot where child ``c`` is lost, no round may open
                  from the write until 100 core cycles after its data phase:
                  the slot's other members start no new round of it and
                  child ``c`` sends nothing of it; then all of them start the
                  slot's next round at row 0 (:doc:`interface`, "Slot rounds
                  as seen at the ports")
``fab_rst_n``     low for at least 4 ``fab_clk`` cycles and at least 4
                  ``core_clk`` cycles; at ``fab_clk`` of 250 MHz or slower
                  the first bound is the longer
================  ============================================================

Release 1.11: the 850 MHz block's clock slew mend
-------------------------------------------------

Release 1.11 routes one clock net of the 850 MHz block again, whose far
pin read 42.6 ps at SS against the limit of 40 (``runs/clock-slew.rst``).
No cell changed or moved, so the netlist and the abstract are release
1.10's; the views that follow the wires change:

================  ============================================================
Item              Release 1.11 against release 1.10, 850 MHz block
================  ============================================================
LEF, netlist      none
GDS               ``core_clk_trunk_2_net`` at double width and spacing on M6
                  and M7, in place of its minimum-width wire, and the wires
                  of 50 other nets that the router laid anew around it, most
                  of them pieces of the pass-through hop
SPEF              that net's and its neighbors' parasitics. Like every
                  earlier hand-off SPEF, they come from the router's
                  extraction, which does not price the vias' resistance as
                  sign-off's extraction does: on them the block's worst
                  clock pin reads 38.0 ps at SS, where sign-off's extraction
                  reads 39.2 ps (README, open items)
Liberty, SDC      the timing views of the new wires; the core clock reaches
                  the registers below the net 2 to 5 ps earlier
================  ============================================================

The grade and the derivatives are unchanged. In the release run r12 the
850 MHz block's views passed every check of release 1.10's, and OpenSTA on
them read the following (ps); sign-off read +52.0 ps of setup at SS and
+6.1 ps of hold at FF.

=====  ======  ===========  ==========
Mode   Corner  Setup slack  Hold slack
=====  ======  ===========  ==========
func   SS      +44.6        +8.8
func   FF      +264.7       +9.5
shift  SS      +864.4       +21.9
shift  FF      +934.5       +10.8
=====  ======  ===========  ==========

Views
-----

``make handoff`` builds the views of the 850 MHz block from the final routed
database of ``are_top-base2``, and those of the 1 GHz grade and of the
derivatives from their own into ``build/handoff_1ghz``,
``build/handoff_sram128`` and ``build/handoff_narrow``. By default it reads
``build/base2/flow`` and writes ``build/handoff``, and ``HANDOFF_SOURCE=...``
and ``HANDOFF_DIR=...`` on make's command line point it elsewhere
(``HANDOFF_SOURCE=build/flow`` writes release 1.1's views). Each view is
rebuilt when the database or the script that writes it changes. Within
``make signoff`` it runs after the layout's sign-off run, so that its IR
report reads that run's grid analysis. The views
are only as final as the run they come from, and the README says which run
that is and what is still open. The figures below are from run h1, the
closing sign-off run of release 1.2.

=============================  ==================================================  ===========
File                           Contents                                            Size (h1)
=============================  ==================================================  ===========
``are_top.gds``                the merged layout, with cells and macros            131 MB
``are_top.lef``                abstract: outline, pins, every used layer blocked   0.43 MB
                               over the die, the M9 straps as VDD and VSS pins
``are_top.v``                  routed netlist without fill and tap cells           9.7 MB
``are_top_SS.spef``,           the router's extraction of the routed wires, one    79 MB each
``are_top_FF.spef``            file for each corner
``are_top_MODE_CORNER.lib``    timing view of ``func`` or ``shift`` at SS or FF    7.1 to 7.3 MB
``are_top_MODE_CORNER.sdc``    stand-alone constraints of the mode at the corner   0.14 MB
``derate.tcl``                 the block's derates by corner
``reports/``                   setup and hold, static drop, clock trunk layers
=============================  ==================================================  ===========

ASAP7's extraction rules hold a single RC model, so both SPEF files are
extracted from it and differ only in their header. They are kept apart so
that the top reads one per corner and needs no change with a kit that has
corner rules.

Each timing view is written in a session of its own with only its corner's
libraries loaded. With several corners loaded, the fast view would get the
slow clock-to-output and hide hold misses at the top. The view is written
from the block's stand-alone constraints without their ``set_driving_cell``
lines, because the top's own cells drive the block's inputs, and with the
corner's aging and OCV derates, so the top applies no further derate to the
block's instance. The router's model leaves out exceptions with ``-through``
or ``-to``, which here are only the clock-to-clock bounds of the crossings
inside the block. The ``shift`` views have the same arcs as the ``func``
views, because the model keeps the scan paths whatever value ``scan_en`` is
held at. They differ in little more than the minimum period on ``core_clk``,
and they are written so that the top's shift mode reads a view made from its
own constraints.

Stand-alone constraints
-----------------------

The committed constraints source the sign-off command's helper and read the
flow's environment variables, neither of which the switch top has. They also
count each port budget from the clock arrival at one register near the mean
(the helper's reference pin). The hand-off SDC of each mode and corner is
written from a timing session on the final layout, and every port delay in it
counts from the clock edge at the port. It holds the budget plus the arrival
at that register, late where the port launches (input maximum, output
minimum) and early where it captures. The header of each file names the
register and its arrivals. For example, at SS in run h1 the core clock reaches
the reference register at 303.8 ps early and 369.0 ps late, so the child
links' input budget of 640 ps reads 1009.0 ps and the parent port's output
budget of 470 ps reads 166.2 ps.

Plain numbers cannot credit the clock path that a port's register shares with
the reference register, so port paths read worse than at sign-off by that
shared part, so a port path reads a few tens of picoseconds worse in the
hand-off timing than at sign-off. Paths inside the block are unchanged.

The files hold no derates. The top sources ``derate.tcl`` after the SDC with
``flow_corner`` set to ``SS`` or ``FF``. Each SDC is read once by OpenSTA
alone on the hand-off netlist and SPEF, with no helper sourced and none of the
flow's variables set, and a warning about an object that matches nothing, or
an error, fails ``make handoff``. ``make fault-handoff-sdc`` shows this check
failing on a copy with one port that does not exist. The same sessions write
the timing reports below.

Reports
-------

``reports/timing_MODE_CORNER.rpt`` holds the worst slack, the ten worst
endpoints of each path group and the worst path of each group in full, from
OpenSTA on the hand-off views. In run h1 they read as follows (ps).

=====  ======  ===========  ==========
Mode   Corner  Setup slack  Hold slack
=====  ======  ===========  ==========
func   SS      +30.0        +17.9
func   FF      +273.3       +10.1
shift  SS      +830.3       +28.7
shift  FF      +921.2       +10.9
=====  ======  ===========  ==========

Sign-off extracts the layout itself and reads +54.9 ps of setup at SS and
+7.5 ps of hold at FF. The worst setup path at SS runs from a child link's
valid input to a clock gate's enable, so it is a port path, and it reads
25 ps worse in the hand-off timing than at sign-off for the reason above. ``reports/ir.rpt`` gives the static drop of each rail
with its ten worst cells, from the grid analysis of the sign-off run
(``build/signoff_base2/ir`` for the 850 MHz block), together with that run's two logs. It is copied
only when the sign-off run read the same DEF. In run h1 the drop is 9.53 mV (1.36%)
on VDD and 10.00 mV (1.43%) on VSS. ``reports/trunk_layers.log`` is the share
of each clock trunk on M6 and M7 on the final database, 96.60% for
``core_clk`` and 98.32% for ``fab_clk`` in run h1, against at least 95%.

Placement and pins
------------------

The block is a rectangle 1.5 times as wide as tall (the exact outline is in
the LEF). Pins are on M5 on the north and south edges and on M6 on the west
and east edges. The child links are on the south edge in child order, child 0
at the west end. The parent port, AHB-Lite, clocks, resets and scan ports are
on the north edge. ``pass_in`` enters on the west edge and ``pass_out``
leaves on the east edge in the same bit order, so two blocks placed side by
side can abut their pass-through pins.

Pass-through
------------

``pass_out`` follows ``pass_in`` by exactly two ``core_clk`` cycles, also
through a core reset. The first stage sits at the west edge and the second at
the east edge. Each has a budget of 530 ps at the port, counted from the mean
clock arrival at the block's registers, so the top must balance its
``core_clk`` arrival at neighboring blocks and keep the abutting wires
short.

Clocks and resets
-----------------

``core_clk`` (850 MHz) and ``fab_clk`` (250 MHz) are asynchronous. Both
resets are asynchronous at the pins and active low, ``core_rst_n`` held at
least 4 ``core_clk`` cycles and ``fab_rst_n`` at least 4 cycles of each
clock, and at power-up both together for at least 4 ``fab_clk`` cycles. After a core reset the engine is disarmed until software
writes ``CTRL.ENABLE`` = 0 and then 1, as :doc:`interface` describes. In scan
shift both clocks run at 100 MHz with ``scan_en`` high.

Clock insertion
---------------

The top balances its clock trees to the block's clock pins with the mean
arrival at the block's registers, which the port budgets also count from.
Figures are from run h1 with the sign-off command's extraction and the
block's derates.

============  ========  ========
Clock         SS        FF
============  ========  ========
``core_clk``  338.7 ps  220.0 ps
``fab_clk``   140.2 ps  90.7 ps
============  ========  ========

Over the core clock's registers the arrivals spread by 48.8 ps at SS and
32.8 ps at FF. The SRAMs are clocked ahead of the latest register on
purpose, by up to 58 ps on the tree's estimates (specification, clocking),
so over registers and macros the spread is 63.6 and 44.4 ps (the project's
own skew check). The registers on port paths lie within 30.4 ps of the mean. Neighbors that abut on the
pass-through bus should see their ``core_clk`` pins within a few tens of
picoseconds of each other, since the bus's 530 ps budgets at both ends count
from each block's own mean.

Power and supply
----------------

At the testbench's workload, one result row every 8 cycles with a full
group, the block takes 52.3 mW at the typical corner (run h1): 26.6 mW in
the ten SRAM macros, 6.3 mW in the clock network and 1.4 mW of leakage. The
macros' share is an estimate, their Liberty power plus a fixed figure per
macro as the specification derives it, and the leakage at SS is several
times the typical figure.

The static drop limit of 2% per rail (14 mV at 0.7 V) is shared between the
levels. With the M9 straps fed at points 50 um apart, the block's own drop is
9.5 mV on VDD and 10.0 mV on VSS, which leaves the top 4.0 mV on VSS and
4.5 mV on VDD from its bumps to the block's straps.

Blockages and keep-outs
-----------------------

The abstract blocks every routing layer from M1 to M9 over the whole
outline, so the top routes no wire over the block. M8 and M9 carry the
block's grid, and its M9 straps are the VDD and VSS pins, which the top's
grid joins from above. No halo is needed at the west and east edges, where
neighbors abut on the pass-through pins. On the north and south edges the
pins are on M5, and the top reaches them from outside the outline.

Scan
----

The block has 24 chains: ``scan_in[22:0]`` to ``scan_out[22:0]`` on
``core_clk`` and ``scan_in[23]`` to ``scan_out[23]`` on ``fab_clk``, each of
about 440 flops (the fabric chain is shorter). The chains hold inverting
scan flops, so the top's pattern tool must read the routed netlist for the
polarity of each bit. ``scan_en`` is held low in operation.

Power
-----

The block's grid ends in M9 straps of 1.6 um at a 25 um pitch for each rail,
over M8 straps at 12.5 um. The M9 straps are the supply pins of the LEF. The
top feeds them from its own grid, at points no more than 50 um apart along
each strap. The block's static drop at its workload is given in the README.
The limit of 2% per rail is shared between the levels, so the top's own drop
from its bumps to the block's straps adds to it.

Timing budgets
--------------

========================  ========  =========
Interface                 Input     Output
========================  ========  =========
child links               640 ps    590 ps
parent port               530 ps    470 ps
pass-through              530 ps    530 ps
AHB-Lite (``fab_clk``)    1.6 ns    1.6 ns
scan (shift)              3 ns      3 ns
========================  ========  =========

All are counted from the mean clock arrival at the block's registers. The
crossings inside the block are bounded by a 1.0 ns maximum delay and need
nothing from the top.

Checks of the views
-------------------

``make handoff`` runs two checks of the pass-through on the views, and
``make handoff-faults`` runs each of them once on a damaged copy of its input,
where it must report a FAIL.

The latency check simulates two copies of the routed netlist side by side,
with the west copy's ``pass_out`` driving the east copy's ``pass_in``. Both
are the same module, instantiated twice. The cells are the kit's models
without timing and the SRAMs the models of the testbench. Over 400
``core_clk`` cycles the bench drives all zeros, all ones, two alternating
patterns and then random data every cycle. Both domains start in reset for
five fabric cycles, and then the core reset is asserted for the west copy
alone (cycles 60 to 69), the east copy alone (140 to 155) and both (250 to
257). In every cycle each copy's ``pass_out`` must equal its ``pass_in`` of
two cycles before. The east copy's first two cycles are left out, because
its inputs then come from the west copy's registers before their first edge.

The abutment check reads the hand-off LEF. For every bit of the 576,
``pass_in[i]`` and ``pass_out[i]`` must each have one shape, both on the same
layer with the same extent in y, ``pass_in[i]`` at the west edge (x = 0) and
``pass_out[i]`` at the east edge.

=================  ==============================  ==============================================
Check              Run h1 views                    Damaged copy
=================  ==============================  ==============================================
latency            0 errors in 398 cycles (west)   ``u_passthru.stage_east[100]`` replaced by an
                   and 396 cycles (east), PASS     inverter, so bit 100 arrives after one cycle:
                                                   189 errors (west), 188 (east), FAIL
abutment           576 pairs, no layer, height     ``pass_out[300]`` moved up by 0.576 um:
                   or edge mismatch, PASS          1 height mismatch, FAIL
unchanged LEF      0 lines differ from release     ``pass_out[300]`` moved up by 0.576 um:
                   1.1's abstract, PASS            2 lines differ, FAIL
constraints        no unmatched object in any of   a false path from ``pass_in[576]``:
                   the four files, PASS            2 warnings, FAIL
=================  ==============================  ==============================================

The stage is bypassed by an inverter because ASAP7's scan flops have only an
inverting output.
