Runs
====

One row per run that decided something. Timing is at the slow corner in
``func`` with the aging derates, in ps; the later columns are empty where the
run did not reach them. Runs named ``q`` are layout runs whose timing is the
ECO round's own (the router's extraction, both corners in one session); the
others are the sign-off command's. Each record explains its run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area um2
     - Record
   * - s1
     - 8faf9f5
     - synthesis
     -
     -
     -
     -
     -
     - 5,251 (36,101 cells)
     - ``synthesis-first.rst``
   * - p1
     - 8faf9f5
     - detailed placement
     - +66.5
     - 0
     -
     -
     -
     - 8,420 (61,586 cells)
     - ``placement-first.rst``
   * - m1
     - 764f1b0
     - bench mutants
     -
     -
     -
     -
     -
     -
     - ``mutants-first.rst``
   * - m2
     - 0693642
     - bench mutants
     -
     -
     -
     -
     -
     -
     - ``mutants-first.rst``
   * - c1 to c3
     - 905d31f
     - model check
     -
     -
     -
     -
     -
     -
     - ``models-first.rst``
   * - f1
     - 5a5a077
     - GDS, whole sign-off
     - +38.9
     - 0
     - +8.9
     - 655 tracks at global route
     - 0
     - 10,166 (76,766 cells)
     - ``signoff-first.rst``
   * - f2
     - 45232c0
     - GDS, whole sign-off with ``--record``
     - +51.4
     - 0
     - +7.9
     - 738 tracks at global route
     - 0
     - 10,094 (76,211 cells)
     - ``signoff-first.rst``, ``signoff-f2-summary.txt``
   * - m3
     - 377f86b
     - bench mutants
     -
     -
     -
     -
     -
     -
     - ``mutants-second.rst``
   * - m4
     - 7cb98f2
     - bench mutants
     -
     -
     -
     -
     -
     -
     - ``mutants-second.rst``
   * - q3
     - 377f86b, working tree
     - ECO round, stopped: 646 clock pins over 40 ps
     - +70.4
     -
     - +10.7
     - 102 tracks at global route
     - 0
     -
     - ``closure-first.rst``
   * - q5
     - working tree
     - GDS
     - +109.3
     -
     - +10.2
     - 38 tracks
     - 0
     -
     - ``closure-first.rst``
   * - q6
     - working tree
     - GDS
     - +83.9
     -
     - +9.8
     - 12 tracks
     - 0
     -
     - ``closure-first.rst``
   * - q8
     - working tree
     - GDS
     - +59.8
     -
     - +10.3
     - 784 tracks (M6 reserve by region, taken back)
     - 0
     -
     - ``closure-first.rst``
   * - q11
     - working tree
     - GDS
     - +51.3
     -
     - +9.6
     - 48 tracks (middle inverter, taken back)
     - 0
     -
     - ``closure-first.rst``
   * - q14
     - working tree, as 25efb3b
     - GDS
     - +95.3
     -
     - +8.7
     - 0
     - 0
     - (76,470 cells)
     - ``closure-first.rst``
   * - q16
     - working tree
     - ECO round, failed
     -
     -
     -
     - 1,490 tracks (placer without repair, taken back)
     -
     -
     - ``closure-first.rst``
   * - q20
     - d519e75
     - GDS
     - +72.9
     -
     - +7.6
     - 0
     - 0
     - (75,126 cells)
     - ``closure-first.rst``
   * - f3
     - d57610f, working tree
     - GDS, whole sign-off
     - +87.7
     - 0
     - +8.7
     - 0
     - 0
     - 10,185 (76,460 cells)
     - ``signoff-closing.rst``
   * - f4
     - 1af38ae
     - GDS, whole sign-off with ``--record``, clean clone
     - +87.7
     - 0
     - +8.7
     - 0
     - 0
     - 10,185 (76,460 cells)
     - ``signoff-closing.rst``
   * - f5
     - a413dee
     - whole sign-off, stopped after gate-level FAIL
     -
     -
     -
     - 0
     -
     -
     - ``signoff-closing.rst``
   * - f6
     - 040b1ff
     - GDS, whole sign-off with ``--record``, clean clone: SIGNOFF PASS
     - +69.4
     - 0
     - +7.5
     - 0
     - 0
     - 10,153 (76,208 cells)
     - ``signoff-closing.rst``, ``signoff-f6-summary.txt``
   * - r1
     - a2a3ab9
     - release 1.0: GDS, whole sign-off with ``--release``, hand-off: SIGNOFF PASS
     - +69.4
     - 0
     - +7.5
     - 0
     - 0
     - 10,153 (76,208 cells)
     - ``release-1.0.rst``, ``signoff-r1-summary.txt``

``signoff.csv`` is written by ``signoff run signoff/are_top.toml --record``
(run f6, the closing run), and later runs are compared with it.
``signoff-f2-summary.txt`` and ``signoff-f6-summary.txt`` hold the check lines
of those runs' logs.
