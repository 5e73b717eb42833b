Release 1.0
===========

Run ``r1`` is the release run of release 1.0, commit a2a3ab9: ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout placed beside the project, so
that the sign-off command compared the locked limits. The target builds the
layout from the committed files, runs the own checks, the sign-off command
with its release bars, and ``make handoff`` with the two integration checks.
It took 32 minutes.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS are_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of the closing run f6 (commit 040b1ff), whose
layout files the release commit did not change: setup +69.4 ps at SS,
hold +7.5 ps at FF, 76,208 cells, 747,382 um of wire, 1.47% drop, and the
own checks' trunk shares of 97.44% and 97.76%. The record check compared
the 20 figures of ``signoff.csv`` and found them all within its bounds. The
README's targets table (from f6) therefore stands for the release as it is.
The summary lines are in ``signoff-r1-summary.txt``.

Hand-off views of ``build/handoff``:

============================  =======
File                          Size
============================  =======
``are_top.gds``               135 MB
``are_top.lef``               0.43 MB
``are_top.v``                 11.0 MB
``are_top_SS.spef``           89 MB
``are_top_FF.spef``           89 MB
``are_top_func_SS.lib``       6.8 MB
``are_top_func_FF.lib``       6.8 MB
``are_top_shift_SS.lib``      6.8 MB
``are_top_shift_FF.lib``      6.8 MB
``are_top_func_SS.sdc``       0.14 MB
``are_top_func_FF.sdc``       0.14 MB
``are_top_shift_SS.sdc``      0.14 MB
``are_top_shift_FF.sdc``      0.14 MB
``derate.tcl``                1.5 kB
============================  =======

Integration checks: the pass-through latency check found no error in 398
cycles of the west copy and 396 of the east copy, through core resets of
either copy and both; the abutment check found all 576 bit pairs on one
layer and height, inputs on the west edge and outputs on the east edge.
Each stand-alone constraint file loaded in OpenSTA alone with no unmatched
object. The plain timing on the hand-off views read, in ps:

=====  ======  ===========  ==========
Mode   Corner  Setup slack  Hold slack
=====  ======  ===========  ==========
func   SS      +72.5        +20.9
func   FF      +274.7       +7.0
shift  SS      +761.1       +42.6
shift  FF      +885.9       +15.5
=====  ======  ===========  ==========

Not run here: the model checks of the round rules (``make model``), which do
not read the RTL, and the mutant proof (``make proofs``), which both stay
outside the sign-off target. The proof last ran on the RTL of this release
(``mutants-second.rst``).
