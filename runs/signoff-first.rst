First whole sign-off
====================

Run ``f1``, commit 5a5a077, ``make signoff`` from synthesis to GDS on the
frozen outline, then every own check and the whole sign-off run (23 minutes
for the sign-off at its default threads).

The layout came out with 76,766 placed cells (sign-off's count) after the tree,
routing and the ECO round. Sign-off passed 27 checks and failed two:

::

    FAIL  ir           0 of 2 items passed, 728 s
            fail drop/VDD: 3.6441 % (at most 2), 25.5 mV at rebuffer8504 (163.62, 128.25)
            fail drop/VSS: 3.0943 % (at most 2), 21.7 mV at core_clk_repeater_2_2_4_3_1 (253.908, 200.88)
    ERROR record       runs/signoff.csv has no row for are_top: run once with --record, and commit it
    SIGNOFF FAIL are_top (not signed off): 27 passed; failed: ir, record

Timing passed in both modes at all corners (setup +38.9 ps at SS in func,
hold +8.9 ps at FF, skew 54 ps), and so did drc, lvs, routing, gatesim, equiv, rtl, crossings,
coverage, mutants and the throughput goal (-232 cycles).

The drop had one cause. To clear the deck's M6.W.2 and V7.M7.EN.1 markers
the previous commit had cut the via stacks from M5 to M8 to two rows of
cuts, since a full stack made M6 pads 1.536 um tall against 0.64 um. Two
cuts per stack, at one stack per M8 strap every 25 um, left the M5 straps
fed through too few vias, and the drop peaked in the middle of the die,
away from the M9 feed points.

Fix: six rows of cuts (the M6 pad is then about 0.5 um tall) and M8 straps
every 12.5 um, which doubles the stacks. A trial of the whole layout with
these settings gave:

=========  =========  =========
Rail       f1         trial
=========  =========  =========
VDD        3.64%      1.43%
VSS        3.09%      1.60%
=========  =========  =========

with drc passing and 27.0 mW of macro power (eight ingress macros at
3.0 mW and two output macros at 1.5 mW, as the specification takes them).
The whole run is repeated as ``f2``.

The own checks of ``f1`` passed but one: the clock trunk of ``fab_clk`` has
93.79% of its 348.7 um on M6 and M7 (M2 to M5 hold 21.7 um). The tree
builder adds buffers below the fabric clock's leaf buffers, so the nets
between them count as trunk, and the pin access of those short nets lies
below M6. ``core_clk`` passes at 95.27% of 6,046 um for the same reason with
little room. Global routing also ended with 655 tracks of overflow before
detailed routing, which then finished with no violation; the cause is the
bank select mixing both quads in the center (see the README's open items).

Run ``f2``, commit 45232c0, repeated ``make signoff`` with ``--record``. The
sign-off command ended SIGNOFF PASS with 28 checks passed (summary in
``signoff-f2-summary.txt``, figures in ``signoff.csv``): setup +51.4 ps at SS
in func, hold +7.9 ps at FF, skew 35.5 ps, drop 1.43% on VDD and 1.60% on
VSS, drc and lvs passing, 76,211 placed cells. The own trunk check then
missed on both clocks, 94.46% for ``core_clk`` and 91.03% for ``fab_clk``:
the stacks of the denser M8 grid took M6 and M7 tracks, and more of the
leaf-tree nets went below M6. Both stand in ``signoff/pending``.
