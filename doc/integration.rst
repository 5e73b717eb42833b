Integration notes
=================

These notes are for the switch top that places eight copies of ``are_top``,
one per port group. The ports and registers are in :doc:`interface`.

Views
-----

``make handoff`` writes the views of the block into ``build/handoff``: the
GDS, the abstract LEF, Liberty timing views for the slow and fast corners,
the routed netlist, the extracted SPEF and the SDC of each mode with the
derate script. The views are built from the routed database of the last run,
so they are only as final as that run. The timing views are written one
corner at a time from the extracted block with its own derates (the aging
and OCV derates of that corner), so the top applies no further derate to the
block's instance. They leave out the input drivers of the block's SDC. The README says which run it is and
what is still open.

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

The block's grid ends in M8 and M9 straps of 1.6 um at a 25 um pitch. The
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
