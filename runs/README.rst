Runs
====

One row per run that decided something. Timing is at the slow corner in
``func`` with the aging derates, in ps; the later columns are empty where the
run did not reach them. Each record explains its run.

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

``signoff.csv`` is written by ``signoff run signoff/are_top.toml --record``
(run f2), and later runs are compared with it. ``signoff-f2-summary.txt`` holds
the check lines of that run's log.
