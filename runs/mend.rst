Release 1.8: held rows, CLEAR and the crossings' resets
=======================================================

Three faults of the sources that every delivered configuration shares (ECO
1's ingress, tracker and crossings) were found at the ports and in a
simulation of the crossings. Release 1.8 mends them in the RTL, adds a test
of the bench for each input that showed one, and lays out every delivered
configuration anew, since the mend adds registers.

Faults and causes
-----------------

Held rows judged again. ``are_ingress`` judged the row in its row register
against the tracker in every cycle, so a row that case 6 or 7 held (a child
added to the mask during a round, a child one round ahead) was judged afresh
as soon as the position or the mask changed. After ``CLEAR`` of a child one
round ahead, its next round was written into the open round (input A), and
after the mask went back, a held row of a child added for a moment was
dropped with its error bit while the slot was still in FILL (input B).

``CLEAR`` of a child whose place is known. ``CLEAR[c]`` set position 0 and
cleared late, bad and lost in every slot, also where child ``c`` was
complete in an open round (input C) or late and owing rows (input D). Its
next rows were then matched to the wrong round, and the results added two
rounds with no marker and no error bit.

Crossings after a reset of one side. ``are_cdc_status`` reset the core's
request and its acknowledge synchronizer with the core while the fabric's
acknowledge ran on. During a core reset and right after it ``held_status``
was loaded while a fabric capture could still be pending, and a stale
acknowledge ended the next request early, so the loop carried three
transitions for good (input E: 13 of 30 resets at random phases; captures
472 to 479 ps after a reload). The configuration crossing had the same flaw
in the other direction.

Mend
----

- ``are_ingress`` keeps a held flag. A row that case 6 or 7 holds sets it,
  and until its slot is IDLE the row neither leaves, nor updates the
  tracker, nor sets an error bit. It is judged in the first cycle in which
  the slot is IDLE.
- ``are_tracker`` applies ``CLEAR[c]`` only where child ``c`` is lost. A lost
  member of a round in FILL goes to position 32 and bad, so the round aborts
  with it missing and its next rows are held until the slot is IDLE, and
  anywhere else it goes to position 0. In a slot where it acts, the clear
  wins over a row update of the same cycle, which is lost, as before.
- Both sides of both handshakes are reset by the fabric reset, the core side
  through a second synchronizer of ``fab_rst_n`` on the core clock
  (``u_fab_reset_sync_core``), and the core reset resets neither. The core
  side of the status crossing loads no word while its handshake is in reset.
  Four assertions in the crossings check in simulation that a capture takes
  a word unchanged over the last two edges of its clock and that one
  transfer is in flight at a time.

The mend is ``mend/rtl.patch``, applied to ECO 1's copy of the sources after
ECO 1's patches, with ``mend/tb.patch`` and ``mend/model.patch``, and
``mend/eco2_tb.patch`` on ECO 2's copy. The model's ``clear`` and its held
rows follow the RTL.

Tests
-----

==================  ==========  ==========================================  ====================  =========
Test                Input       Checks                                      Before the mend       After
==================  ==========  ==========================================  ====================  =========
``held_ahead``      A, slot 2   no credit to child 0 while slot 2 is in     FAIL: credits during  PASS
                                FILL, both rounds unmixed, no error bit     FILL, rows mixed
``held_member``     B, slot 5   no credit and no ``ERRORS[2]`` while in     FAIL: ``ERRORS[2]``   PASS
                                FILL, then the row dropped with             during FILL
                                ``ERRORS[2]``
``clear_complete``  C, slot 6   child 0's next round held into the slot's   FAIL: rows mixed      PASS
                                next round, both results
``clear_late``      D, slot 3   owed rows dropped as late (``LATE`` 22, no  FAIL: unexpected      PASS
                                error bit), the next two rounds unmixed     marker, rows mixed
``status_reset``    E           a core reset alone released in 48           FAIL:                 PASS
                                successive core cycles after a snapshot     ``a_status_one_
                                and again after a configuration word,       transfer``, and 176
                                then a fabric reset alone in 48 cycles,     assertion failures
                                with the snapshot's reset values and the    when let run on
                                restart; the crossings' assertions check
                                the handshakes
==================  ==========  ==========================================  ====================  =========

The first four ran on the copy without the mend (Verilator and the
simulator of ``tools/``); ``status_reset`` ran on the copy with the mend's
assertions and the crossings' old resets (``mend/fault_cross.patch``),
since without the assertions nothing at the ports shows the fault in a
zero-delay simulation. On that copy the ``resets`` run already stops at its
first core reset. ``held_ahead`` also passes with the clear's fix alone,
since a child at position 32 then stays there; ``held_member`` fails with
the held flag taken out alone, and ``clear_complete`` and ``clear_late``
with the clear's fix taken out alone. The protocol and timeout runs call the
first four and the resets run calls ``status_reset``, so the sign-off's 12
runs hold them, and ``signoff/are_top_base2.toml`` plants each fix's fault
(``mend/fault_held.patch``, ``fault_clear.patch``, ``fault_cross.patch``)
against the run that must catch it.

Tests that relied on the old rule, a ``CLEAR`` that forgets a late child,
now pay the owed rows first or start from a core reset and the restart
sequence: the bench's clean-up between tests, the marker-delay and late-row
parts of the timeout run, the repeats of the protocol run, the end of the
saturate run, and, in ECO 2's bench, each pass of the ``timeout_one`` run.

Mutants. The sign-off's draw on the mended sources (run b1, are_top-base2)
caught 29 of 30 and 18 of 20. Besides the position-32 guard of
``are_ingress``, which ``make proofs`` shows to change no output, two
survived, and each got a test:

- the clear's lost guard held at 1 for child 3 in slot 7
  (``are_tracker.sv``), so that ``CLEAR[3]`` acted there as the old rule did.
  ``clear_keeps_places`` (in the timeout run) leaves every child late at its
  own position in every slot, the positions rotating from slot to slot,
  writes ``CLEAR`` = 0x0FF and checks that all the owed rows count as late
  rows with no error bit and that a full round follows. On the mutant it
  finds an unexpected marker, ``ERRORS`` 0x08 and ``LATE`` 951 against 960,
- the status crossing's load held at 1 but for the acknowledge
  (``are_cdc_status.sv``), so that the held word was loaded in every cycle
  while its request was up. In a zero-delay simulation this only makes the
  snapshot newer, and the sign-off's mutant runs drop the assertions.
  ``snapshot_not_early`` (in the registers run) checks at the ports that no
  error bit shows in ``ERRORS`` before the first read that the handshake
  allows: the load at the third core edge after the lone half, two fabric
  edges of the request's synchronizer and the capture one edge later. Of 64
  lone halves at every phase of the handshake, 18 show early on the mutant.

Weakness. The crossings' assertions are disabled only by the synchronized
resets, which start at random in a run from a random state, so the
``resets_random`` run fires them within the first 3 ns for some seeds of
the simulator's random state (3, 9, 10 and 11 of Verilator's), before the
resets have acted. The bench's run takes seed 1, which passes, and the
sign-off's gate-level runs carry no assertions.

Layouts
-------

Every delivered configuration is laid out anew from the mended sources
(the specification's section "Layouts of the mended sources"). ECO 2's
stage on a new base stopped at once: synthesis had joined the slots' limit
logic with other logic, so the source net of the limit's bit 0 reached more
than those registers, and the stage refuses to rewire such a net. The grade
is therefore laid out from ECO 2's sources with the change in its base.

The working tree's run b1 met two faults of the flow on the new layouts:

- The 256x128 derivative's sign-off equivalence check failed on two
  registers, ``g_child[6].u_ingress.low_data[70]`` and ``write_data[198]``,
  whose data came out inverted. Global placement had put a CKINVDCx20 in a
  repeater tree of ``input_data[70]``, and the detailed placement's stage
  that takes such trees back counted only ``INV*`` cells as inverting, so it
  dropped one inversion. The stage now counts every ``*INV*`` cell. No other
  layout had such a repeater, and each came out the same byte for byte.
- The grade's sign-off missed setup by 9.9 ps (the flow's extraction: 8.6
  ps) from ``child_flit_valid[6]`` to the last part of the link's input
  clock gate, which sat behind four slew repair buffers in series (88 ps
  of the path). Setup repair made no change there, also at a higher price
  of area (a trial, since taken back). The grade's ECO round now connects
  every buffer of a clock gate enable's chain to the chain's root in its
  first round (80 buffers), and the round ended at +6.1 ps.

================================  ==============  ==============
Grade, ``func`` at SS             run b1, before  run b2
================================  ==============  ==============
setup slack at sign-off           -9.9 ps         +2.6 ps
setup slack, the ECO round's own  -8.6 ps         +6.1 ps
================================  ==============  ==============

Run b2 built every layout as run b1 had (DEF sha256: release 1.1 503f2623,
850 MHz block d12afb8f, grade 8326a790, 256x128 3d4634b6, narrow
d4d3a156). The 256x128 derivative has 62,123 placed cells
against its cap of 61,500 (release 1.5: 61,412), its cell area reads
8,926.4 um2 against 8,900 (8,839.2) and its power 54.001 mW against 54.0
(53.67), so its sign-off run failed on its goals: its repair cells grew by
about 900, in the tracker, the quad selects and the ingress, a count that
moves with the layout. That derivative of release 1.8 is not signed off.

The 256x128 derivative's layout (runs x1 to x5, b3)
---------------------------------------------------

Run b2's derivative came out of release 1.5's settings, whose repair after
placement sizes and buffers all cells together (release 1.5 needed it for 29
endpoints that the repair of a few cells did not change, ``sram128.rst``).
On the mended sources it sized 16,580 cells for 26 failing endpoints, most of
them on paths that met, and the layout read +49.0 ps of setup at sign-off
against the +35 ps that the derivative asks. The trials below started from
run b2's placed database (runs x1 to x4, in a scratch copy of the flow, some
stages at four or six threads), and run x5 is the committed flow's own,
``make sram128-layout`` in the working tree at eight threads.

===  ============================================  =========  ========  =====  ================
Run  Change against run b2                         Cells      Cell um2  Hold   Sign-off (--only)
===  ============================================  =========  ========  =====  ================
b2   release 1.5's settings                        62,123     8,926.4   4,875  54.001 mW
x1   all cells repaired, then power recovered      62,035     8,902.4   4,912  53.918 mW
     down to the margin
x2   the repair of failing paths (few cells)       61,713     -         4,657  -
x3   x1, and every macro gate moved to the         62,262     8,915.7   5,198  -
     middle of its macros' clock pins
x4   x2, and a gate beyond the reach moved to      61,036     8,699.7   3,985  53.745 mW, setup
     the middle of its halves' pins                                            +53.4, hold +7.2
x5   x4's settings as committed (7b19b35)          61,186     8,710.1   4,134  -
b3   x5's layout, the closing run                  61,186     8,710.1   4,134  53.694 mW (whole
                                                                               run), setup +56.9,
                                                                               hold +6.6
===  ============================================  =========  ========  =====  ================

Cells are the placed standard cells of the final layout, taps aside and
spares and ties included; hold is the count of hold cells; the last column
is a sign-off run of the power and slack checks alone on that layout.

- Run x1 gave back the slack beyond the repair's margin after the repair of
  all cells: 108 fewer cells and 25.6 um2 less at placement, but the setup
  slack after the clock tree fell to +14 ps on the flow's estimates, and the
  layout kept 62,035 cells.
- Run x2: the repair of failing paths closed the 26 endpoints (the worst
  -40.9 ps, at a register of a combiner lane) with 22 cells
  changed, and placement held 54,504 cells and 7,846.8 um2 against 54,912
  and 8,014.1. Three other trials of the repair of all cells (its slack
  beyond the target given to area, a lower price of area, no rebuilt cones)
  left placement at 58,948, 54,905 and 54,549 cells, and were not carried on.
- The input SRAMs' hold: placement left the gates of children 1 and 6 beyond
  the 45 um reach of their halves, and through the repeaters their clocks
  came 18 and 2 ps after the latest register, so after the climbs their
  halves' inputs missed hold by 55 and 49 ps (run x2). Moving every gate to its pins
  (run x3) left children 0, 5 and 6 without a climb, as the upper trunk net
  then read 35.0 to 42.8 ps against the balance's 34 ps. Moving only the gates
  beyond the reach (runs x4 and x5) let both climb beside their halves: every
  macro's inputs missed by 24 ps at most, and the layout took 4,134 hold
  cells (run x5).

The flow's clock tree stage takes the move as the setting
``macro_gate_to_pins``, off in every other layout, whose stages are
unchanged by it.

Run b3, ``make sram128-signoff SIGNOFF_FLAGS=--record`` from a clean
checkout beside the project at commit 7b19b35, built the same layout as run
x5 (DEF sha256 d8b51298) and gave "SIGNOFF PASS are_top_sram128: 29 passed",
with its planted fault caught: power 53.694 mW against 54.0, cell area
8,710.1 um2 against 8,900, setup +56.9 ps at SS against +35, hold +6.6 ps,
and 61,186 placed cells against the cap of 61,500 in its cell report, whose
macro input hold cells fell from 2,040 to 1,157 and whose port input hold
cells rose from 2,305 to 2,581 (``cells-b3-sram128.rst``,
``signoff-b3-summary.txt``). It wrote the derivative's rows of
``signoff.csv``.
