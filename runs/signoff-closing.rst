Closing sign-off runs
=====================

Four whole runs of ``make signoff`` followed the closure work of
``closure-first.rst``, f3 to f6. Each builds the layout from its commit, runs the own
checks, the sign-off command and then the hand-off views.

Run ``f3``, commit d57610f with the bench changes of the mutant work still
in the working tree, in the main checkout. The sign-off command passed every
check but ``record``, whose figures had moved from run f2's by more than it
allows:

::

  FAIL  record       18 of 20 items passed, 0 s
          fail setup_slack_ns: 0.08774, recorded as 0.051395 (within 0.0235)
          fail wire_length_um: 7.4924e+05, recorded as 8.1438e+05 (within 1.63e+04)

Both moved the right way, so the next run was made with ``--record``. All
own checks passed, among them the trunk shares at 97.47% (``core_clk``) and
97.75% (``fab_clk``). The hand-off stopped at the GDS copy, which took the
GDS's date as its age although the flow rebuilds it by content; the copy now
follows the flow's GDS rule (commit 1af38ae).

Run ``f4``, commit 1af38ae, in a clean clone with ``--record``: SIGNOFF PASS
(27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and record
not applicable), every own check and the hand-off passing. Its layout is the
one of ``q14``. It was overtaken by the hold change of ``q20`` (commit
d519e75) before it landed.

Run ``f5``, commit a413dee, in a clean clone with ``--record``, was stopped
after the gate-level check failed on one of 88 runs:

::

  FAIL  gatesim      21 of 22 items passed, 522 s
          fail final/test=registers: fails from seed3: BENCH FAIL: core edge 79,
          reset values: register 014 after reset reads 00000001, expected 00000000

``STATUS.ARMED`` read 1 right after power-up. The same happens in RTL in 4
of 200 random start states of the registers run. A trace showed the cause in
the bench: it released the core reset after 8 core cycles (9.4 ns), while
the interface asks both resets to stay low together for 4 fabric cycles at
power-up. From such a start the fabric side still held a configuration
request from before its reset synchronizer asserted (that takes two or three
fabric edges), and the core, already out of reset, took the word and armed
on its clear enable bit. The design does what the interface states; the
bench now holds the core reset for 8 core cycles and at least 4 fabric
cycles (commit 040b1ff), and 300 random starts of that run and 8 random
starts of every bench run pass. The earlier runs passed by their draw of
start states.

Run ``f6``, commit 040b1ff, ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone, is the closing run. Its layout is the one of ``q20``. The sign-off
command ended SIGNOFF PASS with 27 checks passed and lock, frozen, antenna,
rebuilt, levels, faults and record not applicable (the clone stood outside
the project's parent folder, so the lock had nothing to compare; the limits
file is the locked one, as run f3 and the release run compared). Every own
check passed and so did the hand-off with its two integration checks.
The summary lines are in ``signoff-f6-summary.txt``, less the lock check's
own line, which named the folder where it looked for the locked limits, and
the figures in ``signoff.csv``.

===============================  ============  ============
Figure                           f2 (45232c0)  f6 (040b1ff)
===============================  ============  ============
setup slack at SS, func          +51.4 ps      +69.4 ps
hold slack at FF                 +7.9 ps       +7.5 ps
global route overflow            738 tracks    0
detailed route violations        0             0
``core_clk`` trunk on M6 and M7  94.46%        97.44%
``fab_clk`` trunk on M6 and M7   91.03%        97.76%
clock transition, worst pin      38.9 ps       34.5 ps
core clock skew (own, SS)        38.0 ps       38.9 ps
placed cells                     76,211        76,208
hold cells (by name)             11,709        9,856
repair buffers (by name)         29,579        29,844
port buffers (``buf`` cells)     247           1,320
wire length                      814,380 um    747,382 um
static drop, worst rail          1.60%         1.47%
mutants caught, all and control  29/30, 18/20  30/30, 19/20
===============================  ============  ============

Hold cells by class in f6: port input 4,041, macro input 3,883, scan shift
1,337, functional 522, port output 43, scan and functional 30.
