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
their own. The result of the next run is in the table.
