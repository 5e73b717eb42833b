Closure of congestion, clock trunk and hold
===========================================

Runs ``q3`` to ``q20`` were layout runs of the working tree between commits
377f86b and d519e75, each ``make flow-layout`` at 8 threads unless noted,
judged at global route and at the ECO round's own report. ``q18`` repeated
the committed state of 25efb3b and gave the same figures as ``q14``. The record keeps the
runs that decided something, the failed ones too.

Congestion
~~~~~~~~~~

Runs f1 and f2 ended global routing with 655 and 738 tracks of overflow,
most of it M6 over the inner macro columns, because synthesis had merged
the bank select of both quads and placement put it in the center, so read
data crossed the quads at about four wires a bit. The RTL now has a module
``are_quad_select`` for each quad, kept as a unit by synthesis and placed in
its quad's channel by a region during global placement.

In the first two runs the region stayed through detailed placement. The
legalizer kept every other cell out of it, so the repair's buffers on the
select's own nets were pushed to the region's ends and chained back and
forth (40 buffers on one ``bank_select`` path, setup -1264 ps after the
clock tree). The region now goes after global placement.

==========  ====================================================  ==========  ==========
Run         Change                                                Overflow    After
                                                                  first GR    repair
==========  ====================================================  ==========  ==========
f2          before                                                738
q3          per-quad select, region during global placement only  102         87
q5          channel 17.28 um (from 14.04)                         38          32
q6          pass-through bits off the M6 tracks under the         12          11
            M5-M8 stacks
q8          M6 reserve lowered over the macros by region          784         761
            (taken back: the region setting lowered capacity)
q9          as q6, with the clock work below                      9           9
q10         pass-through leaves a 40 um band at mid-die to the    4           2
            read-data crossing
q11         pass-through middle inverter fixed at mid-die         48          42
            (taken back)
q12         M6 reserve 20% (others 25%)                           1           1
q13         global route rounds fixed at 100                      1           1
q14         M6 reserve 15%                                        0           0
==========  ====================================================  ==========  ==========

What was left after ``q6`` sat in the gcells of the grid's stacked vias from
M5 to M8, which stand under every M8 strap (every 6.25 um) and leave one to
three of the seven M6 tracks of a gcell. The congestion report of ``q9``
shows it there, over the inner macro columns at y 100 to 113 um, with the
read data of the quad selects crossing them:

::

  H 66.1200 100.3200 6 7 net:_04999_ net:_05000_ ...
  H 67.8300 112.8600 2 3 net:net18982 net:net19416 net:net35075
  H 94.6200 106.5900 3 4 net:net19635 net:net20034 net:net42012 net:net55030

M6 keeps 15% in reserve because most of its wire is long straight runs
(the pass-through bus, the read-data crossings, the clock trunk) that need
room at their ends only; the stacks are counted as obstructions already.
Detailed routing finished with no violation in every run.

Clock trunk
~~~~~~~~~~~

The trunk now ends at a leaf level that drives the clock gates, each macro's
gate and the free registers' buffers, with nothing of the tree builder below
it. In ``q3`` each leaf took 12 gates and the routed leaf nets reached 77 ps:
a gate's clock pin takes 5.9 fF. With four gates a leaf (``q4`` onward) the
leaf nets stay under 35 ps. ``q4`` still had four trunk pins at 41 to 44 ps,
because a node's load was estimated to its far loads and not to the first
repeaters of its branches; the node's own net is now sized with its
repeaters, at 36 fF.

==========  ===============  ===============  ====================
Run         core_clk trunk   fab_clk trunk    Clock pins over 40 ps
==========  ===============  ===============  ====================
f2          94.46%           91.03%           0
q4          96.09%           96.63%           4
q5          96.33% (all)                      0
q14         97.05% (all)                      0
==========  ===============  ===============  ====================

Shares from ``q4`` on are the ECO round's own count over both clocks, which
counts trunk as ``scripts/check_trunk_layers.tcl`` does; the check itself is
run on the closing run.

Hold cells
~~~~~~~~~~

Counted by ``scripts/report_hold_cells.tcl`` on the final database:

=====================  ======  ======  ======  ============
Class                  f2      q14     q20     q9 without
                                               SS aging
=====================  ======  ======  ======  ============
port input             5,209   5,884   4,041   4,319
macro input            3,884   3,280   3,883   2,844
scan shift             1,516   1,385   1,337   941
port output            743     56      43      374
functional             339     567     522     356
scan and functional    18      28      30      16
total                  11,709  11,200  9,856   8,850
=====================  ======  ======  ======  ============

Port inputs and outputs are timed against the mean clock arrival. At SS
the capture clock carries 1.05 x 1.05 late and the launch 0.95 early, about
38 ps of a 250 ps insertion, plus 8 ps of uncertainty; a port register needs
two delay cells. The last column is a run of the same layout with the SS
clock derate at 1.05 alone, made in a copy outside the repository: the aging
derate on the SS hold check costs about 2,200 hold cells, a fifth of them.
The clock-tree stage repaired hold on the placement's estimates, which read
a port register's hold path about 40 ps tighter than routed. At FF the routed
``child_flit_data[5]`` path of ``q14`` had +58.1 ps of hold slack on five
delay cells, where it needed about 45 ps of delay in all. Runs ``q19`` (6
threads) and ``q20`` (8 threads, commit d519e75, the same figures) repair
hold only at global routing and in the ECO round: 9,856 hold cells, no
overflow, ECO setup +72.9 ps and hold +7.6 ps. The block holds only 252 cells
fewer, though. The clock-tree stage puts a buffer at every port that meets
logic directly, and a port whose first cell was a hold cell needed none; in
``q20`` 1,105 more ports took one (``buf`` cells, 1,320 in all against 215),
and these count as port buffers, not hold cells.
Macro inputs need the SRAM's 50 ps of hold at every corner, met at FF. Scan
shift cells sit where a chain passes from one clock gate to another (1,693
of 1,708 in ``q6``); chains now take each 15 um of their path one clock net
at a time, and gate copies follow runs of the chains, which took 1,616 to
1,385.

Repair buffers
~~~~~~~~~~~~~~

The timing-driven placer's own repair inserts about 28,000 buffers, 6,300 of
them on the pass-through's middle hop (a buffer every 25 um, since the
estimate before routing takes the kit's average wire). Three attempts to
take them out were made and taken back: the placer without its repair
passes (``q16``, 1,490 tracks of overflow), M4 and M5 wire for the estimate
(``q15``, no change in the placer's count) and the hop's nets held from
repair until routing (``q17``, 3,600 fewer placer buffers but 2,700 more at
routing, and 2 tracks of overflow).

Not checked in these runs: the sign-off command, the own checks other than
the ECO round's slew and trunk reports.
