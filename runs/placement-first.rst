First placement at 850 MHz
==========================

Run ``p1``, commit 8faf9f5, ``make flow-detail flow-timing`` at 4 threads.

The floorplan sized the core from the counted area at 52.0% utilization and
an aspect of 1.50, which gave a core of 299.7 x 199.8 um and a die of
304.0 x 204.1 um. After timing-driven global placement, scan stitching and
detailed placement the block holds 61,586 standard cells besides 9,108 taps,
at 56.7% utilization. Timing-driven placement and repair added about 25,000
buffers and 40% of cell area, mostly for the 80 ps slew limit on the long
buses (2,048 read-data wires from the quads, the 576-bit pass-through and
the 1,024 child data inputs).

================  =========  =========
Mode at SS        WNS ps     TNS ps
================  =========  =========
func              +66.5      0
shift             +746.3     0
================  =========  =========

Timing is with the aging derates, uncertainty, scan flops and clock gates,
ideal clocks and estimated wires. The worst functional paths are in the
lanes' align stage and on the pass-through's east stage to ``pass_out``. The
floorplan check passed every item (quads, macro pins on track, keep-outs,
pins by side and child order, 23 chains of 437 or 438 flops on
``core_clk`` and one of 193 on ``fab_clk``), the placed netlist was proved
equal to the RTL, and the early sign-off run passed lock, placement,
constrained, exceptions and sdc.

Not run here: clock tree, routing, parasitics, IR and the decks.
