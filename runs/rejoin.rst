The second mend: a cleared child's rule and the crossings' checks at a fabric reset
===================================================================================

Release 1.10 mends two faults of release 1.9's sources, which every
delivered configuration shares. This record gives the inputs that showed
them, what was decided and why, and the runs that checked the result.

The inputs
----------

Part 1, a round that opens while a clear crosses. ``MASK`` = 0x03,
``TIMEOUT`` = 40: child 0 sends rows 0 and 1 of slot ``s`` twice, both rounds
abort, and child 1 is lost in ``s``. Software writes ``TIMEOUT`` = 600 and
``CLEAR`` = 0x02, whose data phase ends at core cycle ``W``.

- Input F: child 0 opens the next round R of ``s`` between ``W + 80`` and
  ``W + 95`` and goes on with R+1 to R+3, and child 1 starts at ``W + 100``
  with R+1, as release 1.9's interface asked (R had opened within the 100
  cycles). The clear had reached the core before R opened, so child 1 was a
  member of R at position 0, and every result row of ``s`` summed child 0's
  round ``k`` with child 1's round ``k+1``.
- Input G: child 0 opens R at ``W + 5`` to ``W + 7``, and child 1 starts at
  ``W + 100`` with R. In 15 of 16 runs the clear reached the core after R
  had opened, child 1 was set to position 32 and bad, and its rows of R went
  into R+1; in the other run all rows were right.

Part 2, the crossings' assertions at a fabric reset. Input H: fabric periods
of 500 to 1,076 ps against the core's 1,176 ps (and 550 ps against the
grade's 1,000 ps), rounds running, ``fab_rst_n`` low for 4 to 10 fabric
cycles from a random phase, then the configuration written again.
``a_status_one_transfer`` failed one or two core edges after the pin fell
in 4 of 8 runs.

Part 1: the rule for a cleared child
------------------------------------

The clear reaches the core within 100 core cycles of the write, in a cycle
that no port shows, and a round of the slot that opens before that cycle
does not expect the child while one that opens after it does. The link
carries no round number (the specification's section "Judging a row"), so
no engine rule can tell whether a cleared child's row 0 belongs to the round
that another member has just opened or to the one after it. Rules that were
weighed and why they were not taken:

- Deciding by the cycle in which the clear reaches the core, as release 1.9
  does, or by a fixed delay after it: the crossing's latency is known only
  as a bound, so a round that opens near the boundary stays ambiguous.
- Deciding by the child's own first row after the clear (joining the round
  that is open then, or opening the next): the child still has to know
  whether another member has opened a round, which it cannot see.
- Holding the clear until the slot is IDLE: the race between the clear and a
  round's opening remains.

Every form leaves the choice to depend on when another member opens a round
in the window, so the documents now forbid that input and say how to stay
out of it: in each slot where the child is lost, no round may open from the
write until 100 core cycles after its data phase (the other members start no
new round and the child sends nothing of the slot), and then all of them
start the slot's next round at row 0. The specification's section
"Configuration and status" and the interface's section "Slot rounds as seen
at the ports" state this rule, the same in both. Inputs F and G break it.

Under the rule the engine needs no change. Release 1.9's tracker, read
branch by branch (the clear branch of each child register of
``are_tracker`` in ``mend/rtl.patch``): a clear that reaches the core while
the slot is IDLE or in ABORT sets the child to position 0; one that reaches
it while a round of which the child is a member is in FILL sets it to
position 32 and bad, so the round cannot complete and aborts as it would
with the child lost, and the abort then sets it to position 0; one that
meets the cycle of the abort's own update finds the slot already in ABORT
(``abort_pending`` is the first cycle of ABORT, when ``slot_fill`` is low)
and sets it to position 0. In each case the child's first round is the
slot's next one, and the rows that its members send after the window wait
(cases 1 and 7 of the judging table) until the open round has aborted.

The bench's test of the rule is ``clear_rejoin`` (``mend/tb2.patch``),
which replaces inputs F and G: 16 passes over the slots, child 1 lost as in
the inputs, then the clear with child 0 holding the slot's next round from
before the write until 100 core cycles after it, and then three rounds of
both children, either one first and the other up to 200 cycles later. In the
odd passes a round that child 0 has completed waits for the lost child at
the write, which comes 528 to 640 cycles after that round's last row, so
that the clear reaches the core before the abort in some passes and after it
in others. It runs at the end of the ``timeout`` run and alone as
``+test=clear_rejoin``.

Part 2: the crossings' checks at a fabric reset
-----------------------------------------------

Each assertion was off only while its own clock's side was in the fabric
reset. With a fabric clock faster than the core clock the fabric side enters
the reset first, clears its acknowledge and its copy of the status, and the
core side's check of the transfer in flight fails before the core side's
synchronizer has put that side in reset. The assertions are now off while
either side is in the fabric reset (``mend/rtl2.patch``); they are
simulation only, so no netlist changes.

This covers the whole reset only while the two sides' resets overlap. The
specification argued the overlap from a reset of 4 fabric cycles, but with a
fabric clock faster than the core clock such a reset can be shorter than the
three core edges that the core side may take to enter, and the fabric side
can then leave before the core side enters. The held word's stability across
that gap was not argued, so the documents now ask for a fabric reset of at
least 4 cycles of each clock (the interface's section "Minimum reset lengths
and restart", the specification's section "Minimum reset lengths"): each
side then enters while the pin is still low and leaves after it has risen,
and the resets overlap at every ratio of the clocks. At the fabric clock of
250 MHz or slower, 4 fabric cycles already exceed 4 core cycles, so the rule
changes nothing at the block's own clocks. Input H's resets of 4 to 10
fabric cycles that last less than 4 core cycles are outside the rule.

The bench's test is ``fabric_reset_fast``: 16 fabric resets at fabric
periods of 0.425 to 0.915 of the core period, two at each, with rounds of all
eight children running, each from a random phase and low for 4 to 10 fabric
cycles and at least 4 core cycles, and the configuration written again after
each. It runs at the end of the ``resets`` run and alone as
``+test=fabric_reset_fast``. The bench's fabric clock takes its period from a
variable that a test can change, from the clock's next change on.

Run j1: the tests before and after the mend
-------------------------------------------

Run j1 built the bench with Verilator in scratch copies of ECO 1's patched
sources at commit 3d7f376 with the new bench applied: with release 1.9's RTL
("before"), with the mend's RTL ("after"), and with the mend's RTL and one
planted fault. The core period was 1.1765 ns, and 1.0 ns as in the grade's
bench.

============================  ==========================================  ==========================================
Run                           1.1765 ns                                   1.0 ns
============================  ==========================================  ==========================================
``fabric_reset_fast`` before  fails: ``a_status_one_transfer`` at         fails: ``a_config_one_transfer`` at
                              670 ns, in the first reset                  874 ns, in the first reset
``fabric_reset_fast`` after   BENCH PASS, ``fab_rst_n`` low 4.740 to      BENCH PASS, low 4.043 to 7.500 ns
                              10.765 ns
``clear_rejoin`` before       BENCH PASS                                  BENCH PASS
``clear_rejoin`` after        BENCH PASS                                  BENCH PASS
``clear_rejoin``, fault       BENCH FAIL in pass 1: slot 4 row 0 is not   BENCH FAIL in pass 1, the same
``mend/fault_clear.patch``    the sum of one round
``resets``, fault             fails: ``a_config_one_transfer`` at         fails: ``a_config_one_transfer`` at
``mend/fault_checks.patch``   202,892 ns, in ``fabric_reset_fast``        184,046 ns
============================  ==========================================  ==========================================

``clear_rejoin`` passes before the mend as well, since the engine does not
change; its check was seen to fail on a bad input through the planted fault
of release 1.8's mend that clears a child to position 0 in an open round
(``mend/fault_clear.patch``). ``mend/fault_checks.patch`` puts back the
assertions' old conditions and is a planted fault of the 850 MHz block's
sign-off, which must fail the ``resets`` run.

In ``clear_rejoin``'s odd passes the waiting round's abort marker left 65,
51, 34, 17 and 1 core cycles after the write of ``CLEAR`` in passes 1 to 9
and before the write in passes 11 to 15 (1.1765 ns). A scratch probe of the
tracker's signals in a copy of the bench, not kept, showed the clear
reaching the core 46, 26, 5 and 5 cycles before the round's abort in passes
1 to 7 and 15 to 77 cycles after it in passes 9 to 15, and the same split at
1.0 ns.

All 12 runs of the 850 MHz block's bench passed with the mend (``timeout``
2.4 s, ``resets`` 4.6 s of Verilator time). The ``resets_random`` run, which
starts from the simulator's random state, was run with seeds 1 to 12:
before the mend the crossings' assertions fired within its first
nanoseconds for seeds 3, 9, 10 and 11, after it for seed 9 alone
(``a_config_one_transfer``), before the resets have acted.

Netlists
--------

The mend changes assertions, comments and the bench, and synthesis of the
mended copies gave netlists byte for byte as release 1.9's (sha256 of
``are_top.v``: 850 MHz block and narrow derivative 113e6f85, grade
6132f555, 256x128 derivative d1b7af5c, compared with the working tree's
build at release 1.9), so no
configuration is laid out anew and no ECO is made. The layouts of release
1.9 stand, and its record is the comparison of the release run.

Run j2: landing checks
----------------------

``make ci`` in the working tree with the mend's patches (those of commit
029498a) passed: the design, bench, coverage and mutant checks of every
configuration with the new tests in the ``timeout`` and ``resets`` runs
(30 of 30 mutants and 19 of 20 of the control draw, the survivor the one
that ``make proofs`` proves equivalent; 100% of lines and 99.5% of
branches, as in run ci3), each configuration's flow through detailed
placement with its equivalence check, and the early sign-off checks. The
workload figures did not move (``bench_cycles`` 33,221 at 850 MHz and
33,203 in the grade).

CI's run ci5 at 029498a, ``.ci/run`` from a clean clone with an empty HOME,
passed in 1,210 s, beside the release run r11.

Run r11: the release run
------------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone beside the
project at 029498a took 184 minutes and ended with no error. Every DEF came
out as in runs b2, b3 and r10 (sha256: release 1.1 503f2623, 850 MHz block
d12afb8f, grade 8326a790, 256x128 d8b51298, narrow d4d3a156), and every
sign-off run passed: release 1.1 with 29 checks, the 850 MHz block, the
grade and both derivatives with 30 each, the lock and the record passing in
each. The 850 MHz block's faults check caught all four planted faults, the
second mend's among them, and every own and hand-off check passed
(``signoff-r11-summary.txt``). Up to 42 GB of the machine's 47 GB were in
use in the phase with the derivatives' sign-off runs beside the grade's
hand-off views (seen at 23:22, just after CI's run ci5, which ran beside it
from 22:58 to 23:18, had ended); no process was killed.

CI's run ci6 at 4b50ce2, which adds only this record and the documents to
029498a, passed in 977 s from a clean clone with an empty HOME.
