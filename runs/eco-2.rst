Release 1.4: spare cells and metal-only ECO 2
=============================================

Release 1.4 puts spare cells into the 1 GHz grade's base, ahead of its
base-layer tape-out, and makes ECO 2 with them on the routed base: a
``TIMEOUT`` of 1 now acts as 2 (see the specification's section "Spare cells
and metal-only ECO 2"). The base is built by ``make grade-layout`` with the
stage ``flow/spares.tcl``, and ECO 2 by ``make eco2-layout`` with the stage
``flow/eco2.tcl``. Runs ``v1`` to ``v4`` built the base and ``e1`` to ``e4``
the ECO. Their folders were scratch folders and are gone; the figures below
are from their logs and reports.

Spare kit and clusters (runs v1 to v4)
--------------------------------------

The first kit (run ``v1``) had one RVT cell of each kind and two inverters
and NOR2, 14 cells with the ties, placed on a 25 um grid. It made 85
clusters (1,190 cells, about 2%), and the flow's ECO round read +6.1 ps of
setup at SS against +15.4 ps for release 1.3's grade: the spares had
pushed the cells at the south edge's input registers a little. A 30 um grid
(run ``v2``) made 75 clusters, 16 of them for registers left beyond reach,
and setup read +14.7 ps. The own spare check then failed on the routed
layout: a clone of child 7's input clock gate, made by the tree stage after
the spares were placed, stood 25.06 um from the nearest NOR3. Clock gates
left the reach, since their enable logic stands among their registers
(run ``v3``, 73 clusters, +21.5 ps).

The review of the plan (the design review's rows C1 to C8) then found that
two RVT spares in series cost about 188 ps with the slow corner's derate,
more than some control paths of the ingress units have, and that one XOR2
and one OR2 a cluster left registers beyond reach once ECO 2 had taken
them. Run ``v4`` has the kit of the specification: LVT gates, with
inverters, NOR2, OR2, AO21 and XOR2 in pairs, 17 cells a cluster with the
ties. It is the base of release 1.4.

.. image:: ../doc/images/are_top_1ghz_spares.png
   :alt: The 1 GHz grade's base (run v4) with its 73 spare clusters marked in green among the units, between the
         quads' macros, in the center column and in the pass-through columns (make picture-spares)

The own spare check on run v4's routed base::

   Spare cells of final.odb, in 73 clusters, against the kit and a reach of 25.0 um from every register (10247 flip-flops).
   
   ======  ====================  =====  ======  =========  ====  ======  ========  ========  ========================================
   kind    master                  kit  placed  available  used  untied  area um2  reach um  farthest register
   ======  ====================  =====  ======  =========  ====  ======  ========  ========  ========================================
   inv     INVx2_ASAP7_75t_L       146     146        146     0       0      8.51     22.06  u_tracker.g_slot[4].limit[5]$_SDFF_PP0_
   buf     BUFx2_ASAP7_75t_L        73      73         73     0       0      5.32     22.09  u_tracker.g_child[3].g_slot[4].lost_q$_SDFFE_PP0P_
   nand2   NAND2x2_ASAP7_75t_L      73      73         73     0       0     10.64     22.25  u_tracker.g_child[4].g_slot[4].lost_q$_SDFFE_PP0P_
   nor2    NOR2x2_ASAP7_75t_L      146     146        146     0       0     21.29     21.57  u_tracker.g_child[3].g_slot[4].lost_q$_SDFFE_PP0P_
   nor3    NOR3x2_ASAP7_75t_L       73      73         73     0       0     21.29     22.38  u_tracker.g_child[4].g_slot[4].bad_q$_SDFFE_PP0P_
   and2    AND2x2_ASAP7_75t_L       73      73         73     0       0      6.39     21.63  u_tracker.g_slot[4].limit[5]$_SDFF_PP0_
   or2     OR2x2_ASAP7_75t_L       146     146        146     0       0     12.77     21.68  u_tracker.g_slot[4].limit[5]$_SDFF_PP0_
   ao21    AO21x2_ASAP7_75t_L      146     146        146     0       0     14.90     21.41  u_tracker.g_child[4].g_slot[4].lost_q$_SDFFE_PP0P_
   oa21    OA21x2_ASAP7_75t_L       73      73         73     0       0      7.45     22.09  u_tracker.g_child[3].g_slot[4].lost_q$_SDFFE_PP0P_
   xor2    XOR2x2_ASAP7_75t_L      146     146        146     0       0     23.42     22.00  u_tracker.g_child[4].g_slot[4].lost_q$_SDFFE_PP0P_
   ties    tie low and high          -     146          -     -       -      6.39
   ======  ====================  =====  ======  =========  ====  ======  ========  ========  ========================================
   
   Spare cells 131.98 um2 and tie cells 6.39 um2, together 138.36 um2.
   Share of the placed standard cells: 1.55% of their area (8907.74 um2) and 2.00% of their count (62154).

ECO 2 (runs e1 to e4)
---------------------

The stage found the three source nets at the first try: ``u_tracker._03589_``
(``limit[0]``'s, driven by a NOR2 of the inverted limit bit and the reset),
``u_tracker._03590_`` (``limit[1]``'s) and ``u_tracker._04610_`` (``one``,
from an AND5 of the decode), each reaching exactly its eight registers. It
took ``spare_28_xor2_0`` and ``spare_28_or2_0``, 9.6 and 8.2 um from the
centres of their pins, and tied the ``limit_one`` registers to
``spare_28_low``.

In run ``e1``, 41 nets had new wires, but only six were the change's. The
other 35 were 29 pieces of the pass-through hop, three parent and child
port nets and three repair nets, spread over the die, with M6, M7, V5 and
V6 wires among them. The router had laid them anew because the base keeps
layer rules on them (``set_net_routing``) that its route could not fully
meet, 453 nets in all, and the detailed route tried them again. The stage
now drops these rules for its session. Run ``e2`` then changed the six nets
alone, with one new M5 wire on ``u_tracker._03590_``. Run ``e3`` keeps the
changed nets' global route on M2 to M4, where their old wires also ran, and
the change touches M1 to M4 and V1 to V3 only.

Sign-off's frozen check holds the layers that ``layers`` lists. Run e1's
configuration listed M1 to M5 and V1 to V4 as the layers that the change
may touch, and run e3's M1 to M4 and V1 to V3, and the check failed on each
of them with its six changed nets. The configuration now lists the layers
that must keep their masks, every layer from V4 up.

.. image:: ../doc/images/eco2_cells.png
   :alt: ECO 2's XOR2 and OR2 (yellow) in spare cluster 28 (green) among the tracker's registers, 16 x 12 um
         (make picture-eco2)

The nets and layers that the change touched come from sign-off's frozen check
of run e4's layout. Its configuration holds V4 to M9, and the check found
them unchanged, with 6 rerouted nets and no cell added, removed, moved or
resized. A second run of the check from a scratch configuration that holds
every layer lists the changes by layer, with the first nets of each::

   layer/M1   4 nets: eco2_limit_bit0, eco2_limit_bit1, spare_28_low, u_tracker._04610_
   layer/V1   4 nets: eco2_limit_bit0, eco2_limit_bit1, spare_28_low, u_tracker._04610_
   layer/M2   6 nets: eco2_limit_bit0, eco2_limit_bit1, spare_28_low, u_tracker._03589_, u_tracker._03590_ and 1 more
   layer/V2   6 nets: eco2_limit_bit0, eco2_limit_bit1, spare_28_low, u_tracker._03589_, u_tracker._03590_ and 1 more
   layer/M3   6 nets: eco2_limit_bit0, eco2_limit_bit1, spare_28_low, u_tracker._03589_, u_tracker._03590_ and 1 more
   layer/V3   5 nets: eco2_limit_bit0, eco2_limit_bit1, spare_28_low, u_tracker._03589_, u_tracker._03590_
   layer/M4   5 nets: eco2_limit_bit0, eco2_limit_bit1, spare_28_low, u_tracker._03589_, u_tracker._03590_

Every layer from V4 up had 0 changes. The six nets are the sources of
``limit[0]`` and ``limit[1]`` (``u_tracker._03589_`` and ``_03590_``),
``one`` (``u_tracker._04610_``), the new nets ``eco2_limit_bit0`` and
``eco2_limit_bit1``, and the tie-low net of cluster 28.

Hand-off
--------

``make handoff`` wrote the grade's views from ECO 2's layout in run h3. Its
abstract, compared with release 1.2's with the obstructions left out
(``check-lef-outline``, ``reports/lef_outline.log``)::

   1c24afeb17003d30b907f269106e0cb320c40649c68d94bd71c69322a642de64  build/handoff_1ghz/are_top.lef
   1c24afeb17003d30b907f269106e0cb320c40649c68d94bd71c69322a642de64  build/handoff/are_top.lef
   pins 2672, lines changed in all 0
   CHECK lef_lines_changed_outside_obstructions 0 0 PASS

The two files have the same SHA-256, so the obstructions did not change
either: the abstract covers the core with the same obstruction shapes, and
the spares and ECO 2's wires lie under them. The pass-through latency of two abutted copies of ECO 2's
netlist was two cycles in 398 and 396 cycles, and the 576 pin pairs
abutted with no mismatch.

Before and after
----------------

The grade of release 1.3 (run h2) against its base with spares and ECO 2
(closing run h3). Timing is sign-off's at SS in ``func`` with the aging
derates and at FF without, unless an own check is named.

==========================================  ===============  ===============  ===============
Figure                                      Release 1.3      Base with        ECO 2
                                            (run h2)         spares (h3)      (h3)
==========================================  ===============  ===============  ===============
Placed standard cells (own cell report)     61,370           62,154           62,154
Spare and tie cells, free                   none             1,241            1,239
Cell area (``cell_area_um2``), um2          8,800.6          8,907.7          8,907.7
Power at the workload (``power_mw``), mW    62.70            62.62            62.62
Setup slack at SS, ps                       +15.7            +16.9            +16.9
Hold slack at FF and SS, ps                 +6.6, +25.0      +7.9, +16.6      +7.9, +16.6
FF hold endpoints under 5 ps (own check)    0                0                0
Core skew, own check SS and FF, ps          65.9, 42.9       62.9, 39.4       62.9, 39.4
Core skew, sign-off, ps                     34.6             39.5             39.5
Clock transition, own check SS and FF, ps   37.3, 29.3       37.0, 29.5       37.0, 29.5
Clock trunk on M6 and M7, core and fabric   97.15%, 99.00%   97.41%, 99.05%   97.41%, 99.05%
SLVT share                                  4.53%            4.86%            4.86%
Static IR drop, VDD and VSS                 1.63%, 1.66%     1.59%, 1.69%     1.59%, 1.69%
Global-route edges short of tracks          0                0                0
DRC and router violations                   0                0                0
Wire length, um                             737,088          739,962          739,999
Cells added, removed, moved, resized        -                -                0, 0, 0, 0
Nets rerouted (``nets_rerouted``)           -                -                6
==========================================  ===============  ===============  ===============

The base has 784 placed cells and 107.1 um2 more than release 1.3's grade,
less than the spares' 1,241 cells and 138.4 um2, since it is a new layout
whose repairs came out 457 cells and 31 um2 smaller. Power fell by 0.08 mW, within the spread of a new
layout, and the spares' own leakage is a few microwatts. Setup moved by
+1.2 ps and hold at FF by +1.3 ps. ECO 2 changed no figure of the base
but the wire length (+37 um).

Left unchecked
--------------

- The own spare check measures the reach from the registers to the spares'
  outputs. The input side, where an x1 source gate reaches the input of an
  INV, NAND2, NOR2 or NOR3 spare only about 10 um away, is a rule of the
  specification that only the ECO stage's timing checks, change by change.
- Clock gates are not counted by the reach. The farthest clone of a clock
  gate stood 25.06 um from a NOR3 in run v2.
- Cluster 28 has one XOR2 and one OR2 left after ECO 2. Every register
  still has a free spare of each kind within 22.4 um.
- ECO 2's stage drops the base's net layer rules in its own session, and
  the database that it writes keeps them dropped. The DEF, which sign-off
  and the hand-off read, carries no such rules.
- ECO 2's configuration runs ``timeout_one`` in place of the second random
  seed, since sign-off takes at most 12 bench runs. A second sweep of about
  1,500 timings at a ``TIMEOUT`` of 2 in a scratch bench sent no empty
  missing mask. What becomes of a row whose write the combiner delayed
  past the abort of its round was not checked there.
- The own cell report has no class of its own for the spares. Their gates
  and tie cells count under "other logic", and the report's total of placed
  cells (62,154) includes them.
