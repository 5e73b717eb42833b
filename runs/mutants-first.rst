First mutant run
================

Run ``m1``, commit 764f1b0, ``signoff run --only mutants`` on the default
draw.

The bench caught 26 of 30 mutants over all modules (87%, enough) and 13 of
20 in control logic (65% against 70%). Most survivors sat in one copy of the
ingress or tracker, for example a bad flag of child 2 in slot 7 ignored, or
the repeat check of child 5 while late. The directed tests ran each rule for
one child and one slot only, so mutants in the other seven copies went
unseen.

Fix: the directed rules, time-outs and scenarios now run over every child
and several slots, the abort marker's time is checked exactly against the
last accepted row, and ``CLEAR[8]`` and the status snapshot are checked on
their own.

Run ``m2`` repeats the mutants on the new bench.

=========  ======================  ======================
Draw       m1 overall, control     m2 overall, control
=========  ======================  ======================
default    26/30, 13/20            29/30, 18/20
seed 2     25/30, 13/20            28/30, 18/20
=========  ======================  ======================

Survivors left on the default draw: a load term of the status crossing,
which changes only when the snapshot register reloads (no port showed a
difference in zero-delay simulation, which is reasoning and not a proof); the
position-32 guard of child 2's "row ahead" compare, which we take as
redundant because position 32 exists only in FILL, where case 7 holds the
row first; and the pending bit of ``CLEAR[8]``, which no test reached and
which is not shown redundant. With seed 2 the release queue's head select,
one bad-flag hold and one FILL select also survived, unexplained.
