Model check of the round rules
==============================

Runs ``c1`` to ``c3``, ``make model`` with 4 threads.

The first model of the round rules (two children, two slots, two rows)
failed in one second: a child repeated row 0, its slot timed out, the
repeat was then taken as row 0 of a new round and the child's real row 1 of
the old round followed, so two rounds were summed. The judging table then
told repeats of the previous row apart from a new round. With four rows a
round the model passed in 34.7 million states.

==========================  ===================  =============================
Variant                     Expected             Result
==========================  ===================  =============================
rounds with faults          no error             no error, 34,713,480 states
good children               no error             no error, 30,424 states
no common order             deadlock             deadlock
resume after a core reset   mixed round          assertion: rows of different
                                                 rounds were summed
pipeline                    no error             no error, 47,320 states
pipeline, back to back      failure              assertion: slot released
                                                 with an update in flight
==========================  ===================  =============================
