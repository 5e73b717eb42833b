Release 1.8: held rows, CLEAR and the crossings' resets
======================================================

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

=================  ==========  ==========================================  ====================  =========
Test               Input       Checks                                      Before the mend       After
=================  ==========  ==========================================  ====================  =========
``held_ahead``     A, slot 2   no credit to child 0 while slot 2 is in     FAIL: credits during  PASS
                               FILL, both rounds unmixed, no error bit     FILL, rows mixed
``held_member``    B, slot 5   no credit and no ``ERRORS[2]`` while in     FAIL: ``ERRORS[2]``   PASS
                               FILL, then the row dropped with             during FILL
                               ``ERRORS[2]``
``clear_complete`` C, slot 6   child 0's next round held into the slot's   FAIL: rows mixed      PASS
                               next round, both results
``clear_late``     D, slot 3   owed rows dropped as late (``LATE`` 22, no  FAIL: unexpected      PASS
                               error bit), the next two rounds unmixed     marker, rows mixed
``status_reset``   E           a core reset alone released in 48           FAIL:                 PASS
                               successive core cycles after a snapshot     ``a_status_one_
                               and again after a configuration word,       transfer``, and 176
                               then a fabric reset alone in 48 cycles,     assertion failures
                               with the snapshot's reset values and the    when let run on
                               restart; the crossings' assertions check
                               the handshakes
=================  ==========  ==========================================  ====================  =========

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
