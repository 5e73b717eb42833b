Integration notes
=================

These notes are for the switch top that places eight copies of ``are_top``,
one per port group. The ports and registers are in :doc:`interface`.

Views
-----

``make handoff`` builds the views of the block from the final routed database
of the flow. By default it reads ``build/flow`` and writes ``build/handoff``,
and ``FLOW_DIR=...`` and ``HANDOFF_DIR=...`` on make's command line point it
elsewhere. Each view is rebuilt when the database or the script that writes
it changes. On the layout of run f2 (commit 45232c0) the whole target took
about 70 seconds with two jobs of four threads. The views are only as final
as the run they come from, and the README says which run that is and what is
still open.

=============================  ==================================================  ===========
File                           Contents                                            Size (f2)
=============================  ==================================================  ===========
``are_top.gds``                the merged layout, with cells and macros            141 MB
``are_top.lef``                abstract: outline, pins, every used layer blocked   0.43 MB
                               over the die, the M9 straps as VDD and VSS pins
``are_top.v``                  routed netlist without fill and tap cells           11.0 MB
``are_top_SS.spef``,           the router's extraction of the routed wires, one    100 MB each
``are_top_FF.spef``            file for each corner
``are_top_MODE_CORNER.lib``    timing view of ``func`` or ``shift`` at SS or FF    7.0 MB (SS),
                                                                                   6.9 MB (FF)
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
register and its arrivals. For example, at SS in run f2 the core clock reaches
the reference register at 306.5 ps early and 374.9 ps late, so the child
links' input budget of 640 ps reads 1014.9 ps and the parent port's output
budget of 470 ps reads 163.5 ps.

Plain numbers cannot credit the clock path that a port's register shares with
the reference register, so port paths read worse than at sign-off by that
shared part. In run f2 at SS the setup slack at ``scan_out[6]`` is 28.5 ps
against 47.8 ps with the reference pin, and the hold slack at ``pass_out[0]``
is 72.6 ps against 118.3 ps. Paths inside the block are unchanged.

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
OpenSTA on the hand-off views. In run f2 they read as follows (ps).

=====  ======  =============================  =========================
Mode   Corner  Setup slack                    Hold slack
=====  ======  =============================  =========================
func   SS      +28.5 at ``scan_out[6]``       +27.2
func   FF      +273.0                         +10.5 at an ingress SRAM
shift  SS      +816.5                         +44.5
shift  FF      +915.0                         +13.3
=====  ======  =============================  =========================

The worst setup path inside the block is +42.8 ps at SS. Sign-off extracts
the layout itself and reads +51.4 ps of setup at SS and +7.9 ps of hold at
FF. ``reports/ir.rpt`` gives the static drop of each rail with its ten worst
cells, from the grid analysis of the sign-off run (``build/signoff/ir``),
together with that run's two logs. It is copied only when the sign-off run
read the same DEF, and within ``make signoff``, where the views come before
the sign-off run, it waits for the next ``make handoff``. In run f2 the drop
is 10.0 mV (1.43%) on VDD and 11.2 mV (1.60%) on VSS. ``reports/trunk_layers.log``
is the share of each clock trunk on M6 and M7 on the final database, which
misses its limit in run f2 (94.46% for ``core_clk`` and 91.03% for
``fab_clk``, see the README's open items).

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
resets are asynchronous at the pins and active low, each held at least 4
cycles of its own clock, and at power-up both together for at least 4
``fab_clk`` cycles. After a core reset the engine is disarmed until software
writes ``CTRL.ENABLE`` = 0 and then 1, as :doc:`interface` describes. In scan
shift both clocks run at 100 MHz with ``scan_en`` high.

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
Check              Run f2 views                    Damaged copy
=================  ==============================  ==============================================
latency            0 errors in 398 cycles (west)   ``u_passthru.stage_east[100]`` replaced by an
                   and 396 cycles (east), PASS     inverter, so bit 100 arrives after one cycle:
                                                   189 errors (west), 188 (east), FAIL
abutment           576 pairs, no layer, height     ``pass_out[300]`` moved up by 0.576 um:
                   or edge mismatch, PASS          1 height mismatch, FAIL
constraints        no unmatched object in any of   a false path from ``pass_in[576]``:
                   the four files, PASS            2 warnings, FAIL
=================  ==============================  ==============================================

The stage is bypassed by an inverter because ASAP7's scan flops have only an
inverting output.
