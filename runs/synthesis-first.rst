First synthesis at full size
============================

Run ``s1``, commit 8faf9f5, synthesis at the slow corner with LVT, RVT and
SLVT libraries, every register kept by name (``make flow-synth``).

The first synthesis of the whole engine with eight lanes gave 36,101 cells
and 30,404 um2, of which 25,153 um2 are the ten macros themselves. The combiner is a
third of the cells, and the eight ingress units and the tracker most of the
rest.

================  ======  =========
Unit              Cells   Area um2
================  ======  =========
combiner           11752     1593.5
tracker             5867      837.4
ingress, 8          7576     1512.4
egress              2427      385.9
pass-through        1728      361.1
SRAM wrappers, 10   2257     25259.3
crossings, regs      640      123.9
top glue            3854      330.3
total              36101     30404.0
================  ======  =========

LANES stays at 8. The combiner alone synthesized to 12,107 cells with eight
lanes and 7,032 with four, so four lanes would give about 31,000 cells
against 36,101, and eight lanes come nearer the planned 50,000. The plan
counted 32,000 cells before scan, the clock tree and repair, and the
difference is mostly the tracker, whose per-child state grew with the review
fixes (position, late, bad and lost for every slot and child).

Placement then adds many buffers (see ``placement-first.rst``), so the
placed block holds more cells than the plan's 50,000. That is recorded in the
README and not corrected by cutting function.
