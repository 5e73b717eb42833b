Second mutant run
=================

Runs ``m3`` and ``m4`` repeat the bench's mutants on the RTL with the
per-quad bank select (``are_quad_select``), with the default draw and a
cache folder as ``DIR``::

    signoff run signoff/are_top.toml --only mutants -j 4 --out DIR

The draw now holds one mutant of the new module, which the sharing run
catches. Run ``m3``, at commit 377f86b, left the same three survivors as the
last whole sign-off run:

===  =========================  ==================================================  =======
No.  Place                      Mutation                                            Draw
===  =========================  ==================================================  =======
9    ``are_cdc_status.sv:32``   ``~acknowledge_sync`` stuck at 1 in                 all
                                ``~request & ~acknowledge_sync`` (``load``)
95   ``are_ingress.sv:155``     ``~position[s][5]`` stuck at 1 in ``slot_greater``  control
                                of ``g_child[2].u_ingress``
97   ``are_regs.sv:170``        ``~config_load & config_clear_status`` stuck at 0   control
                                (``config_clear_status``)
===  =========================  ==================================================  =======


Status crossing load term
-------------------------

Without the acknowledge in its load term, the core side of the status
crossing raises its request again in the cycle after it dropped it, so while
the acknowledge is high the request toggles every core cycle. With the
fabric clock running free at 4 ns the synchronizer soon samples it low, and
the snapshot is renewed a little sooner than before. The interface gives the
snapshot's age only as a bound, so no test at these clocks can tell the two
apart. The two clocks are asynchronous, though, and a handshake has to work
at any ratio and phase. With the fabric clock at exactly a quarter of the
core clock the synchronizer samples the toggling request at one phase, sees
it high every time and never acknowledges again, so the snapshot stops.

The bench can now divide the fabric clock from the core clock
(``+fabric_ratio=N``), rising a set fraction of a core cycle after the core
edge. The new run ``+test=crossing +fabric_ratio=4`` brings the engine up,
sends two rounds, and then at 16 phases makes a child send a lone half,
expects its bit in ``ERRORS`` once the snapshot may be 100 core cycles and
one fabric cycle old, and clears it with ``CLEAR[8]``. The mutant never
reads ``STATUS.ARMED`` and fails at bring-up.


Pending bit of CLEAR[8]
-----------------------

With the term stuck at 0, a write of ``CLEAR`` drops a ``CLEAR[8]`` that is
still waiting for the next configuration word, so ``CLEAR[8]`` followed by a
``CLEAR`` of a child acts as the second write alone. The registers run had
one such pair, but sign-off starts each run from a state of all ones
(``+verilator+rand+reset+1``), and from there the mutant passed it. Built
from zeros or from a random state, the same bench catches the mutant at that
pair, so the pair works only at some phases of the configuration transfer.
The registers run now writes the pair at 12 fabric phases, more than a
configuration transfer lasts, and expects ``ERRORS`` to read 0 after each.


Position-32 guard of the ingress
--------------------------------

The mutant reads a child at position 32 as position 0 with the row ahead of
it. That matters only if such a child can be late or in an IDLE slot, and the
judging table rules both out (in FILL case 7 holds the row first). We proved
the mutant equivalent with SBY and abc pdr (``proofs/position_guard.sby``,
``make proofs``). One task is a miter of the original and the mutated ingress
under that rule, the other proves the rule for child 2 in the configuration
crossing, tracker and ingress with every other input free:

=======  ========  ======  ===============
Task     Engine    Result  Time, two runs
=======  ========  ======  ===============
miter    abc pdr   PASS    37 s, 29 s
judging  abc pdr   PASS    506 s, 527 s
=======  ========  ======  ===============

The tasks run side by side, so ``make proofs`` takes about 9 minutes.

``make proofs-broken`` runs the same tasks with the guard held at 0 and with
a tracker that keeps position 32 through an abort, and both find a
counterexample (at steps 7 and 40). Sign-off's own proof of this mutant
stays undecided, so it is still listed as a survivor.


Results
-------

=========  ===========  ============================  ============================
Run        Commit       Overall                       Control
=========  ===========  ============================  ============================
m3         377f86b      96.667 %, 29 of 30 caught     90 %, 18 of 20 caught
m4         7cb98f2      100 %, 30 of 30 caught        95 %, 19 of 20 caught
=========  ===========  ============================  ============================

Run ``m4`` printed::

    PASS  mutants      2 of 2 items passed, 158 s
            note: all: set aside by rule, without proof, and redrawn: 3. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 95 (control): rtl/are_ingress.sv:155: '~position[s][5]' stuck at 1, in the logic of g_child[2].u_ingress.slot_greater

The survivor left is the one that the proof covers. The whole bench
simulates for 6.7 s in Verilator against its budget of 40 s. The seed-2 draw
of the first record was not repeated, so its three unexplained survivors
(the release queue's head select, a bad-flag hold and a FILL select) are
still open.
