Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second time, later, from the same two
documents. Each row gives the failing case that was shown, its severity, the
fix that the specification now carries, and the test or run that covers it.
Bench runs are named by their ``+test`` argument (see ``tb/README.rst``).
Rows M1 to M3 come from the model check of the round rules (see "Model check
of the round rules" in :doc:`spec`). Every id names one row: R for the first
review, S for the second, M for the model check, L for the closure, N for
release 1.1's two rounds, E for functional ECO 1, G for the 1 GHz grade, C
for the spare cells and ECO 2, D for the derivative with 256x128 ingress
SRAMs and W for the derivative in a narrower outline. Release 1.4's rows
were named S1 to S8 and release 1.6's N1 to N9 until release 1.7, when they
took the letters C and W so that no id names two rows; commit messages
written before then use the old names.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A full group reusing slots in turn at link rate reaches a slot again
       while it is still combining or draining. Its flits were dropped, so
       rounds were lost with no abort.
     - serious
     - Rows for a busy slot, or from a child that already has 32 rows in the
       round, are held with the credit withheld until the slot is IDLE.
     - ``workload`` (eight children, all slots, 16 rounds each, every result
       checked, no error bit, no abort)
   * - R2
     - A core reset alone cleared the core's configuration while credits went
       out at once, so the first flits were judged against mask 0. A fabric
       reset alone pushed reset values into the running core.
     - serious
     - Credits only while the engine is armed and enabled. The engine arms
       on a configuration word with ENABLE = 0 after its reset. The fabric
       side sends nothing until ``CTRL`` is written after its own reset.
     - ``resets`` (core reset in mid-traffic, restart sequence, flit in the
       first cycle that credits allow; fabric reset in mid-traffic with no
       reprogramming)
   * - R3
     - A write in the two fabric cycles after ``fab_rst_n`` rose, or during
       the reset, was answered OKAY and lost.
     - serious
     - A responder with no reset answers every selected transfer with the
       two-cycle ERROR while the synchronized fabric reset is asserted.
     - ``resets`` (write and read in each fabric cycle around the end of
       ``fab_rst_n``)
   * - R4
     - Late rows of a child that stalled opened a new round, and the other
       children's next round was summed with the stale rows.
     - serious
     - At the abort a missing child becomes late and owes its remaining rows,
       which are dropped without opening the slot or restarting the timer.
       ``CLEAR`` forgets a child that will not return.
     - ``timeout`` (child stalled after d rows, late rows, next round equals
       the model's sum of the new round, ``LATE`` = 32 - d; ``CLEAR`` of a
       child that never returns)
   * - R5
     - A child that repeated row 30 and never sent row 31 reached a count of
       32, and row 31 was combined from stale SRAM data. Endless resending of
       row 0 restarted the timer for ever.
     - serious
     - The tracker keeps the link position. Repeats and rows out of order are
       dropped with an error bit and never restart the timer.
     - ``protocol`` (repeated, skipped and endlessly resent rows, each ends in
       a time-out naming the child with no wrong result)
   * - R6
     - A clock gate with its enable low gave no edge for the synchronous
       reset, so a row stayed on the parent port and a half-filled count
       survived a core reset.
     - serious
     - The clock gate wrapper opens while its domain's reset is asserted.
     - ``resets`` (reset with the parent not ready, reset in mid-fill), the
       four-state reset simulation
   * - R7
     - The timer ran in every state, so a draining slot could abort behind a
       parent stall.
     - minor
     - The timer runs only in FILL.
     - ``timeout`` (small limit, parent stall during DRAIN, no abort)
   * - R8
     - Only the last row was protected against a time-out in the same cycle.
     - minor
     - Any row accepted at the expiry edge wins and restarts the timer.
     - ``timeout`` (rows at the expiry edge, last and not last)
   * - R9
     - Under back-pressure a slot could abort twice before its first marker
       left, and one marker was lost.
     - minor
     - The slot stays in ABORT, with its rows held, until the parent accepts
       its marker.
     - ``timeout`` (two aborts of one slot under a stalled parent, two
       markers in order)
   * - R10
     - A fabric reset one cycle into a configuration transfer let the core
       capture a mix of old and reset bits.
     - minor
     - The held data registers of both crossings have no reset.
     - ``resets`` (a reset of each domain in each cycle of a configuration
       transfer)
   * - R11
     - Four credits against a six-cycle credit loop allow two thirds of a
       link's peak, not all of it.
     - minor
     - The specification states the supported rate, about four fifths of the
       peak with the five-cycle loop as built, well above the quarter that a
       full group needs.
     - ``workload`` (prints and checks each link's accepted flit rate)
   * - R12
     - With one member the combiner holds a macro for the slot's whole 32
       cycles, so the claimed wait bound was wrong.
     - minor
     - The bound is 32 cycles (64 with four lanes) for each queued slot.
     - ``sharing`` (eight one-member slots queued, longest ingress write wait
       and egress read wait measured and asserted)
   * - R13
     - A trunk that ends at every clock gate puts 150 to 320 um of pin access
       below M6, so the 95% share on M6 and M7 is marginal.
     - minor
     - The trunk ends at 64 to 100 leaf buffers and the gates sit on leaf
       nets.
     - the trunk-layer report of the first clock tree
   * - R14
     - Sign-off adds ``power.macro_mw`` to the macro Liberty's own power, so
       3.0 and 1.5 mW set there counted each ingress macro at about 5.4 mW.
     - minor
     - The configuration sets the difference to the Liberty power at the
       workload, derived in the documents. Macro clocks are gated on access.
     - the power report's rows for each macro
   * - R15
     - Macro pins lie 0.012 um off the M4 grid, so two abutting macros of a
       column cannot both have their pins on track.
     - minor
     - Macro origins put every pin on a track, and the macros of a column do
       not abut.
     - the floorplan check script, and a global route without pin-access
       errors
   * - R16
     - After stitching, each ``scan_out`` is driven by a functional flop in
       ``func`` and had no output delay there.
     - minor
     - ``scan_out`` has an output delay in both modes.
     - the early sign-off run on the placed design, in both modes
   * - R17
     - Standard cells come to about 7,300 um2, so a 300 x 200 um core is 54%
       full.
     - minor
     - The outline is sized from the counted area at RTL freeze.
     - the first synthesis's area count and the outline check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A silent member's 7-bit count fell by 32 at each time-out and wrapped
       to +32 at the third, so its stale rows were summed into a normal
       result.
     - serious
     - The count is replaced by a position with late and lost flags. A child
       that is still late at an abort is lost, and every round of that slot
       aborts until ``CLEAR``.
     - ``timeout`` (silent child over four rounds, never a normal result)
   * - S2
     - After a core reset alone the fabric side resent the enable within 15
       cycles, so traffic restarted by itself and children that merely
       resumed were summed across rounds.
     - serious
     - The engine stays disarmed until it sees ENABLE = 0, so software must
       restart it. Every child must restart at a common round.
     - ``resets`` (restart sequence), model check M3
   * - S3
     - Rows held for a next round block their whole link, so two children
       that each hold a row for the other's slot deadlock.
     - serious
     - Children start their rounds in one common order of slots.
     - ``protocol`` (children at different speeds), model check M2
   * - S4
     - One dropped row made every later round of that slot abort, because the
       count could no longer match the link.
     - serious
     - The link position is kept apart from the good rows, and an error sets
       the round bad instead of shifting the count.
     - ``protocol`` (one damaged row, the next round completes)
   * - S5
     - A mask change during traffic dropped valid rows, whichever mask the
       ingress used.
     - serious
     - A round uses its latched mask. Rows of a child that is only in the
       current mask are held until the slot is IDLE, and busy slots hold
       before membership is checked.
     - ``protocol`` (child added and child removed during traffic)

Model check
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A child repeated row 0, and its round timed out before the repeat was
       judged. The repeat was taken as row 0 of the next round, and the
       child's real rows of the old round followed, so two rounds were
       summed.
     - serious
     - Repeats of the previous row are dropped, also while the child is late.
     - ``make model``, ``protocol`` (repeat just before a time-out)
   * - M2
     - Without a common order of round starts the model deadlocks.
     - serious
     - as S3
     - ``make model`` (the variant without the rule must deadlock)
   * - M3
     - Children that resume after a core reset get rows of two rounds summed.
     - serious
     - as S2
     - ``make model`` (the variant without the rule must fail)

Closure
-------

The layout work after the RTL freeze changed the plan in the rows below.
Each was checked against the requirements and the plan as the first review
was, and each is covered by a layout run (see ``runs/closure-first.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Synthesis merged the bank select of both quads and placement put it
       in the center, so read data crossed the quads at four wires a bit.
       Global routing ended with 655 and 738 tracks of overflow.
     - serious
     - ``are_quad_select`` for each quad, kept as a unit and placed in its
       channel. The RTL changed after the freeze for this.
     - runs ``q3`` to ``q14`` (0 overflow), the closing run, bench and
       equivalence
   * - L2
     - The tree builder put buffers below the planned leaf buffers, so the
       leaf nets counted as trunk and their pin access below M6 took the
       share to 94.46% and 91.03%.
     - serious
     - The leaf level drives the gates, macro gates and free buffers
       directly, four gates a leaf for their 5.9 fF clock pins, and no tree
       builder runs below it. About 300 leaves instead of 64 to 100.
     - ``scripts/check_trunk_layers.tcl`` on the closing run
   * - L3
     - A leaf with twelve gates reached 77 ps of clock transition once
       routed, and a trunk node with ten branches 44 ps, since its load was
       counted to the far ends of its branches.
     - serious
     - Four gates a leaf, and each node's own net sized with the repeaters
       of its branches at 36 fF.
     - ``scripts/check_clock_slew.tcl`` on the closing run
   * - L4
     - Pass-through bits on M6 tracks under the M8 straps met a stacked via
       every 5.4 um and left overflow where the read data crosses the
       inner macro columns.
     - moderate
     - Pass-through bits keep off those tracks and off a 40 um band at
       mid-die. The quad channel is 17.28 um wide instead of 14.
     - runs ``q6`` and ``q10``, the abutment check of the hand-off LEF
   * - L5
     - The requirements check hold at SS without aging, but the timer
       applies the late clock derate to hold's capture clock as well.
     - minor
     - Kept as added pessimism, stated in the timing budget with its cost
       (about 2,200 hold cells).
     - run ``q9`` against its copy without the SS aging
   * - L6
     - The read cycle's wire was planned at 140 ps and is 387 ps with its
       repeaters.
     - minor
     - The budget is redone with the built figures; 305 ps remain, so no
       register stage.
     - closing run's setup at SS

Release 1.1
-----------

The sections that release 1.1 changed (the pass-through tracks and hop, the
clock gate groups and the macro clocks) were reviewed against the
requirements, independently of the work that changed them, by timing small
nets of the kit's views by hand. Most of the hop held up; the rows below are
the faults that a case showed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The trunk's node rule (36 fF, 90 um) adds no repeater to a BUFx16f
       that drives eight leaves along 90 um of plain M6, which reads 62 ps
       at the far leaf, over the 40 ps clock limit.
     - serious
     - The rule is stated as an estimate. Trunk nets are routed with double
       spacing, the leaf balance keeps every leaf input within 34 ps, and
       the own slew check holds every clock pin of the routed tree to 40 ps
       at each corner.
     - ``scripts/check_clock_slew.tcl`` on the closing run (worst 38.3 ps)
   * - N2
     - Thirty registers within 40 um allow a compact cluster with about
       90 um of gated net, 42 to 47 ps at an SLVT gate and more at an LVT
       one; the plan gave only the gate's table value.
     - moderate
     - The gates are named SLVT, and the routed worst is given. Tighter
       groups were run and left overflow (runs ``u19``, ``u20``), so the
       group stays, with 1.7 ps of margin, listed in the README.
     - own slew check on the closing run, worst 38.3 ps at a gated register
   * - N3
     - A macro lead of 70 ps on the tree's estimates widens with the derates
       to about 85 ps against the 80 ps skew target.
     - moderate
     - The own skew check takes the latest derated arrival at every register
       and macro clock pin of the routed tree at each corner. The macros'
       branches are stated as the one exception to equal stages.
     - ``scripts/check_clock_skew.tcl`` on the closing run
   * - N4
     - 670 gates at four a leaf make about 170 gate leaves, not 220.
     - minor
     - The leaf count is given from the built tree (290 leaves in all).
     - closing run's tree report
   * - N5
     - The hop's resistance was overstated (1.3 against 1.19 kOhm per
       100 um) and the RVT repeaters' 69.4 ps called within 1 ps of a 72 ps
       margin.
     - minor
     - Figures corrected. The closing run ``g1`` then showed that sign-off's
       extraction reads long hop pieces much slower than the flow's, so the
       hop was replanned with four repeaters and pieces of at most 64 um.
     - sign-off's electrical check on runs ``u21``, ``u23`` and the closing
       run
   * - N6
     - "Each bit keeps one track" conflicts with the router's jogs, and "the
       pass-through stages are the only ungated registers" with the free
       buffers of the synchronizers.
     - minor
     - Reworded.
     - none needed
   * - N7
     - The 1,803 free tracks could not be recomputed from the plan.
     - minor
     - The derivation is given (3,121 tracks, the band, the stacks every
       6.25 um with their reach and one cell row of clearance).
     - floorplan log of the closing run

The hop was replanned after the closing run ``g1`` failed sign-off's slew
check, and the flow changed its hold repair. Those sections were reviewed
again in the same way, with the findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N8
     - The net from the west register into the hop's INVx13 (7 fF) had no
       budget. By the register's table an SDFHx1 would read 97 to 119 ps
       there.
     - moderate
     - The net is added to the table. The register is not held, so the
       repairs size it; the routed net reads 44.9 ps at worst.
     - sign-off's electrical check on the closing run
   * - N9
     - The repairs after placement use estimates by the extraction rules,
       which read the g1 hop piece at 43 ps where sign-off read 81 ps, so
       a long net outside the hop can pass them and fail sign-off.
     - moderate
     - Stated in the specification. Nets other than the hop's stay open to
       the ECO round, which keeps 12% of the limit in hand on its own
       extraction; sign-off's electrical check judges the routed layout.
     - sign-off's electrical check on the closing run (13 of 13 items)
   * - N10
     - Hold repaired on the fast corner's derates reads SS hold without the
       aging on the capture clock, about 13 ps optimistic at a 250 ps
       insertion.
     - moderate
     - Stated in the timing budget. Sign-off's SS hold check with the
       aging is the guard.
     - sign-off's slack check on runs ``u24`` and the closing run (+22.2 ps
       at SS)
   * - N11
     - "Every tree of repair buffers below a driver" would take the hop's
       repeaters as well.
     - minor
     - Worded: only the placer's repair cells go, and held cells never.
     - the floorplan check and hop counts of the closing run
   * - N12
     - The 0.62 um keep-away did not add up from the cell row and the
       wire's half width.
     - minor
     - The wire's spacing is named in the sum.
     - none needed

Release 1.1, second round
-------------------------

The second round of release 1.1 changed the hop's cells, the repairs, the
clock gate groups, the trunk balance and the macro lead. The changed
sections of the specification and the flow changes were read with the
requirements and the run figures, independently of the work that changed
them and without running any tool. The sixteen findings are below, with
what became of them. The
closing run is ``g5`` (the layout of ``g4`` and ``w6``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N13
     - "An INVx6 drives about as a BUFx6f does" does not hold on this hop.
       An inverter passes more of a slow input edge on (64.3 ps against
       51.0 ps at 23 fF with 80 ps in), and every piece read 10 to 16 ps
       slower than with BUFx6f.
     - moderate
     - The specification gives the trade with the figures of both layouts.
     - sign-off's electrical check on the closing run (worst hop piece
       74.5 ps)
   * - N14
     - The hop's worst piece keeps 5.5 ps to the 80 ps limit on cells and
       nets that no repair may touch, and "the closest margin of any data
       net" was wrong (a repair buffer reads 75.0 ps).
     - moderate
     - The claim is gone. INVx8 repeaters gained 3 ps on the worst piece
       and upset the clock tree (run ``w10``), so the margin is listed as
       open in ``tb/pending``.
     - sign-off's electrical check on the closing run; ``tb/pending``
   * - N15
     - No reason was given for the INVx8 driver, and the fix of N8 ("the
       repairs size the register") lapsed once setup repair changes only
       failing paths.
     - minor
     - The reason is given (4.3 fF on the register's output against
       6.9 fF, 42 um2 less). The slew repair now buffers that net where it
       must, and the table names the buffer.
     - sign-off's electrical check on the closing run (54.9 ps on that
       piece)
   * - N16
     - The g3 figures quoted beside the hop were off (53.3 to 61.3 ps is the
       range), and area and power were compared on different bases.
     - minor
     - Corrected. Repeaters and drivers are compared on both sides, from
       the same power reports.
     - cell reports of g3 and g4
   * - N17
     - "The leaves' mean register latencies meet" is not reached. The means
       still span 340 to 388 ps on the estimates.
     - moderate
     - The specification states what the balance reaches and what limits
       it.
     - own skew check on the closing run (registers alone 48.8 ps at SS)
   * - N18
     - The balance also makes the latest register later, and the hand-off
       figures (insertion, lead, port registers' spread) were still those
       of g3.
     - moderate
     - Stated. The integration notes take the closing run's insertion
       (338.7 ps SS, 220.0 ps FF) and port registers' spread (30.4 ps).
     - sign-off's clocks and slack checks on the closing run
   * - N19
     - The trunk balance bounds the slew at the pins that it sizes, not at
       their loads, and a leaf input reads 35.9 ps against the 34 ps
       planned.
     - moderate
     - The specification says so. Checking every pin of the sized nets was
       run (``w11``, 35.6 ps at a gated register, 1 track of overflow) and
       taken back. The transition against release 1.0 stays open in
       ``tb/pending``.
     - own slew check on the closing run (35.9 ps against 40 ps)
   * - N20
     - The 58 ps macro lead rested on one run, and no macro reaches its
       10 ps hold target on the estimates.
     - minor
     - The widening is given over runs ``w3``, ``w5`` and ``g4`` (8 to
       12 ps), with the 917 delay cells at the macro inputs and the worst
       skew pair.
     - own skew check on the closing run (63.6 ps at SS)
   * - N21
     - The routing stage's hold repair, on the fast corner's derates, takes
       SS setup from +56.4 to +6.7 ps, and only the ECO round restores it.
     - moderate
     - Stated in the specification. Each ECO round repairs setup before
       hold and the last ends at +53.0 ps. A setup repair after the
       routing stage's hold repair was not run.
     - sign-off's slack check on the closing run (+54.9 ps)
   * - N22
     - The margins were derived from one run, and with hold repair of
       missed endpoints only, many endpoints end a few ps above zero at FF.
     - moderate
     - The derivation takes runs ``w2``, ``w4`` and ``w6``. The near-zero
       FF hold is listed as open in ``tb/pending``. The count of endpoints
       under 5 ps was not taken.
     - sign-off's slack check on the closing run (+7.0 ps at FF)
   * - N23
     - The SS hold figure (+22.2 ps) was that of run u24.
     - minor
     - The closing run's figures are given (+17.9 ps at SS, +7.0 ps at FF).
     - sign-off's slack check on the closing run
   * - N24
     - The joining of gate groups was described differently from the code,
       and the macro rule was missing.
     - minor
     - Reworded as the code does it.
     - none needed
   * - N25
     - The runs that decided the changes were not in ``runs/``.
     - moderate
     - Runs ``w1`` to ``w11``, ``g4`` and ``g5`` are recorded
       (``runs/release-1.1.rst``).
     - none needed
   * - N26
     - Stale text in the integration notes, the README, the design review
       and a flow comment, and no review rows for the changes.
     - minor
     - Updated, and these rows added.
     - none needed
   * - N27
     - The polarity of the hop was said to be confirmed by the check of the
       placed netlist, but the routed netlist is what ships.
     - minor
     - The specification names sign-off's equivalence check of the routed
       netlist and the latency check of two abutted copies.
     - sign-off's equiv check and the latency check on the closing run
   * - N28
     - The changed text strung facts with semicolons and colons and read
       as a run log.
     - minor
     - Rewritten, with the run history moved to the runs record.
     - none needed


Release 1.2, functional ECO 1
-----------------------------

Release 1.2 makes ``ABORTS`` and ``LATE`` stop at 0xFFFF (see the
specification's sections "Status counters" and "Functional ECO 1"). The
requirements, the changed sections of the interface and the specification,
the RTL and model patches, the ECO's layout script and its sign-off
configuration were read by a reviewer who had no part in the change, with
the log and reports of ECO layout run ``e10`` and a partial sign-off of its
layout (the frozen, equivalence, structure, placement and routing checks). The reviewer also extracted the logic that drives the 32
counter registers' D pins from the ECO's netlist and evaluated it for every
count and event pattern in each of the four clear and reset states, with
no mismatch against the saturating rule, where release 1.1's netlist
differs in the 1,024 wrapping cases of each counter. The nine findings are
below, with what became of them. The runs are listed in the run record of
functional ECO 1.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ECO's design description listed the run ``test=saturate``, which
       the bench did not have, so no simulation took a counter across
       0xFFFF, and the new branch was neither covered nor mutated.
     - major
     - ``eco/tb.patch`` adds the run, written from the interface: both
       counters to 0xFFFB by traffic, eight events of each in one cycle
       across the boundary, more events at 0xFFFF, then ``CLEAR[8]`` and
       exact counts from zero. The fault ``counters_wrap`` runs it on
       release 1.1's RTL.
     - sign-off's bench, coverage, mutants and gatesim on run ``s2``, and
       its faults check
   * - E2
     - ``make signoff`` did not build the ECO, run its sign-off or its own
       checks, or write the hand-off views from it.
     - major
     - ``make signoff`` now runs the ECO's synthesis, layout, own checks,
       sign-off and cell report after the base's, and ``make handoff``
       writes the views of the ECO's layout. ``make ci`` runs the ECO
       configuration's lock, design, bench, coverage and mutants.
     - the closing run and the release run of release 1.2
   * - E3
     - The router laid 16 nets anew that the ECO did not touch, 13 of them
       pieces of the pass-through hop, whose worst piece has 5.5 ps of slew
       margin. The specification said every other wire was kept.
     - moderate
     - Not changed. The router chose these nets, which are far from the
       new cells, while it routed the touched ones. Their slew at SS moved
       by -4.7 to +4.9 ps on the flow's extraction, and the hop's worst
       piece did not move. The specification now says so.
     - sign-off's electrical check (worst data slew 75.0 ps, as in
       release 1.1) and the table in the run record
   * - E4
     - The script takes the carry net as the bit-15 gate's input that
       comes both straight and inverted and that the register does not
       drive, without checking its polarity. A netlist with the true carry
       there would pass every query and saturate whenever bit 15 is set.
     - moderate
     - The stage stops unless the registers, the keep net, the clear and
       the carry are each found exactly once. The polarity is left to
       sign-off's equivalence checks, since a check in the stage would
       repeat them.
     - sign-off's equiv and rtl checks, and gatesim with the saturate run
       (any count from 0x8000 up would show a wrong polarity)
   * - E5
     - The stage wrote its database whatever the timing, slew, load or
       routing result.
     - moderate
     - The stage stops on a setup, hold, slew or load miss of the whole
       design or on any line in the router's violation report.
     - seen to stop once with the core period cut to 1,100 ps (setup
       -23.6 ps)
   * - E6
     - The interface's table of meetings had no row for ``CLEAR[8]`` and
       events in the same cycle.
     - minor
     - The row is added: the clear wins, and that cycle's events are not
       counted. The bench clears only in a quiet cycle, so no bench case
       checks the meeting itself.
     - sign-off's rtl and equiv checks (the clear term of each D pin); no
       bench case
   * - E7
     - The specification's cell table gave net names, called every new
       cell regular threshold voltage, said the removed fillers were
       listed in the sign-off configuration and gave 77 rerouted nets
       where sign-off counts 93.
     - minor
     - Corrected. The NOR2 is of low threshold voltage, the stage lists the
       removed fillers (sign-off's frozen check does not count fill), and
       the 93 are the 77 touched nets and the 16 of E3.
     - the run record of functional ECO 1
   * - E8
     - The stage timed only the functional mode, printed its hold path
       under the slow corner's derates and kept reports of earlier runs.
     - minor
     - The hold path is printed under the fast corner's derates, and the
       stage's reports are cleared before it runs. Shift mode is timed by
       sign-off.
     - sign-off's slack and electrical checks in both modes at both
       corners
   * - E9
     - The model's tests had no core reset at 0xFFFF.
     - minor
     - Added.
     - ``make eco-model-test``


Release 1.3, the 1 GHz grade
----------------------------

Release 1.3 adds a 1 GHz grade of release 1.2 (see the specification's
section "Speed grade at 1 GHz"). The requirements and the first version of
that section were read by a reviewer who had no part in the plan, with the
class table of release 1.2's paths at SS, its worst read path and sign-off's
timing reports of trial layouts ``t1`` and ``t2``. The reviewer recomputed
the budget of every class at 1.0 ns and worked the read cycle, the port
paths, the crossings' bounds, power and IR through it. Twelve findings came
back, below with what became of them. The read cycle (867.3 ps against
1,000), the port budgets at register pins, the pass-through, the power
estimate (61.3 mW against the goal of 63.5 mW), the IR estimate (1.6% and
1.7%), the SLVT share and the reset lengths were found right. The runs are
in the run record of the grade.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The class table left out six classes that fail at 1.0 ns, among them
       the ingress's clock gate enables (8,003 ends, -50.9 ps), lane sum to
       operand select (-80.8 ps) and the macros' gate enables (-95.7 ps), so
       15 classes fail, by 8 to 120 ps, and the three reasons given did not
       cover four of them.
     - moderate
     - The table now has every class, and a fourth reason: every clock
       gate's enable is due about 75 ps before its registers' edge and asks
       68 ps of setup.
     - sign-off's slack check on the grade's layout (closing run h2)
   * - G2
     - The bank select's registers reach the operand registers with +2.0 ps
       at 1.0 ns, and the credits and the reset synchronizer's fanout end
       under the repairs' aim of 50 ps, where the plan said the read cycle
       needs no change.
     - moderate
     - Listed in the table, with the note that they are repaired too.
     - sign-off's slack check (run h2)
   * - G3
     - The row "Crossings, +602.0 ps" was the configuration registers'
       paths into the tracker, a core-clock class that goes to +425.5 ps.
       The crossings read +773.1 ps.
     - moderate
     - Row relabelled, and a crossings row added.
     - the table
   * - G4
     - The text said the scan outputs lose 88 ps more than the other ports,
       where they lose 88 ps in all.
     - moderate
     - Corrected.
     - the table
   * - G5
     - The setup budgets of 325 and 435 ps hold at register pins, not at a
       clock gate's enable, where ``child_flit_valid`` has about 180 ps and
       ``parent_ready`` about 280 ps from the pin.
     - moderate
     - The specification gives both budgets.
     - sign-off's slack check: the child links' valid inputs into their
       input gates are the grade's worst setup paths, +15.7 ps at SS (run
       h2)
   * - G6
     - In run ``t2`` a hold cell on ``parent_ready`` ahead of its split took
       63 ps from the egress's gate enables (setup -28.5 ps). The pad at the
       register pin ran after the hold repair of routing and of the ECO
       round, which could still pad the port's net.
     - high
     - The routing stage and the ECO round pad the input ports' register
       pins first (``pad_port_hold``), so their hold repair finds nothing
       left on the ports' nets.
     - runs ``t6``, ``t9`` and ``h2``: setup met at every port path, the
       worst at +15.7 ps at SS (run h2)
   * - G7
     - The port hold budget is not zero from the mean arrival: with the
       reference timed early and the capture late, a child link's path must
       take about 65 ps at SS and 47 ps at FF, which run ``t1`` missed by
       0.7 and 0.5 ps.
     - moderate
     - Stated in the specification. The pad at the pin keeps 20 ps at FF on
       the flow's extraction, 10 ps more than the hold repair.
     - sign-off's hold checks at SS and FF, +25.0 and +6.6 ps (run h2)
   * - G8
     - Reason 1's figures were wrong: the worst lane path has a hold cell
       and five fanout buffers (268 ps) and its 22 lane cells are mostly LVT
       and SLVT already, not of regular threshold voltage.
     - moderate
     - Restated. The grade relies on the whole repair's sizing and
       rebuffering, not on threshold swaps.
     - the specification
   * - G9
     - The worst macro input path runs from the tracker to child 2's macro
       in the west quad, not from the ingress band to the east quad.
     - moderate
     - Restated: the write enables run from the tracker to both quads.
     - sign-off's slack check (run h2)
   * - G10
     - The bounds of 100 core cycles were stated only at exactly 250 MHz,
       so a fabric clock a few ppm slow was outside them. From the RTL they
       are 12 + 8F and 8 + 12F core cycles with F fabric-to-core ratio.
     - minor
     - The specification derives the bounds (down to about 130 MHz at
       1 GHz), and the grade's bench runs the crossing test at a ratio of 7
       in place of 4 (the sign-off command takes at most 12 runs).
     - bench run ``test=crossing +fabric_ratio=7 +period_ns=1.0``
   * - G11
     - The trunk balance at 30 ps leaves about 0.5 ps against 40 ps if the
       routed excess of run ``t1`` repeats, and the plan did not name the
       repeater before a far macro clock buffer.
     - minor
     - Both are in the specification, and the own check measures every
       clock pin of the routed tree.
     - own clock transition check, 37.3 ps at SS (run h2)
   * - G12
     - The plan did not say which figures stay in cycles: ``TIMEOUT`` reaches
       16.78 ms at most, and the interface document gave only 850 MHz.
     - minor
     - The specification says that every count of the core is in core
       cycles, and the interface document gives both clocks.
     - the documents


Release 1.4, spare cells and ECO 2
----------------------------------

Release 1.4 puts spare cells into the 1 GHz grade's base and makes ECO 2 with
them (see the specification's section "Spare cells and metal-only ECO 2").
The requirements and the first version of that section were read by a
reviewer who had no part in it, with the grade's first bases with spares
(runs ``v2`` and ``v3``), the first ECO 2 layout (run ``e1``) and the
Liberty of the kit. The reviewer worked a fix in the east quad's ingress
band, the new path of ECO 2 at SS and FF, a tied input left behind, a spare
flop and the layers of a metal-only change through it. Eight findings came
back, below with what became of them.

The following were found right. ECO 2's logic, solved for each of the eight
slots from the routed netlist, equals the patched RTL (``~rst &
round_limit``, ``limit_one`` never set), with and without reset, for limits
of 0, 1, 2, 3, 0x10, 0x800001 and 0xFFFFFF, and the base equals the
unpatched RTL. The new path had 385.1 ps of setup slack at SS and 52.6 ps of
hold slack at FF on the layout of run ``e1``, as the plan said. The reach
derivation (6.26 fF, 0.51 fF, 0.173 fF/um, a quarter for the route, 25 um)
and the cluster table of run ``v2`` were recomputed unchanged. Legalizing
moved the spares by at most 3.1 um. For a fix of child 5's credit or child
7's row registers in the east quad, every kind stood 10 to 16 um away, with
2 to 6 of each within 25 um. Every spare input was on its cluster's tie-low
net and no tie-high output was connected. The reasoning against spare flops
holds, since the frozen clock tree allows no new sink in metal.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ECO 2's route laid 35 nets anew that the change did not touch, 29
       of them pieces of the pass-through hop, with M6, M7, V5 and V6 wires
       among them (run ``e1``), so the change did not stay on the layers
       that the plan named.
     - major
     - The base keeps layer rules on the hop's nets that its route could
       not fully meet, and the detailed route tried them again. The stage
       drops those rules for its session, and the global route keeps the
       changed nets on M2 to M4. Only the six changed nets differ now, on
       M1 to M4 and V1 to V3.
     - sign-off's frozen check of ECO 2, with every layer from V4 up held
       (closing run h3)
   * - C2
     - The interface document still said that a ``TIMEOUT`` of 1 can abort
       a round with an empty missing mask, so a bench written from it
       expects the wrong edge for the grade after ECO 2.
     - moderate
     - The interface document gives the grade's rule from release 1.4 and
       keeps 2 or more for 850 MHz.
     - bench run ``test=timeout_one +period_ns=1.0``
   * - C3
     - The reach covers only the spare's output. An x1 source gate reaches
       80 ps at about 5 fF, so it drives a NOR3x2 input only about 10 um
       away and an XOR2x2 input about 18 um away, less than 25 um.
     - moderate
     - The specification gives the input side's distances by kind and puts
       the cluster's buffer or an input-light kind first where the source
       stands farther off. The ECO stage stops on any slew miss.
     - ECO 2's stage and sign-off's electrical check (closing run h3)
   * - C4
     - Two spares in series cost about 188 ps, not under 180 ps, since the
       slow corner's derate on data cells is 1.05 times 1.07, and the
       ingress units' control paths have only 30 to 250 ps of slack.
     - moderate
     - The kit is LVT (38 to 71 ps a gate with the derate at the reach,
       about 150 ps for two), and the specification states the slack of the
       paths that fixes touch by class.
     - the specification, sign-off's slack check (closing run h3)
   * - C5
     - Clock gates were left out of the reach without a word. The tree
       stage clones them after the spares are placed, and one clone stood
       25.06 um from the nearest NOR3 (run ``v2``).
     - minor
     - The specification says that the reach counts flip-flops and why.
     - own spare check
   * - C6
     - With one XOR2 and one OR2 per cluster, ECO 2 left 4 registers with
       no free XOR2 within 25 um (25.38 um at worst) and 3 with no free OR2.
     - minor
     - Inverters, NOR2, OR2, AO21 and XOR2 come in pairs, and the spare
       check runs on ECO 2's layout too.
     - own spare check on ECO 2's layout (closing run h3)
   * - C7
     - The plan's counts were wrong: 14 cells a cluster made 1,050 cells in
       run ``v2``, not 1,125, and one cluster stood in the west quad's
       channel, not in the center column.
     - minor
     - The counts and the table come from the run that stands (``v4``).
     - the specification
   * - C8
     - The ECO stage took a spare as free by its inputs alone, so a spare
       used as a constant with its input left on the tie net could be
       taken again.
     - minor
     - A free spare also has its output open.
     - ECO 2's stage

Release 1.5, the derivative with 256x128 ingress SRAMs
------------------------------------------------------

Release 1.5 adds ``are_top_sram128``, release 1.2 with each ingress buffer in
two 256x128 SRAMs (see the specification's section "Derivative with 256x128
ingress SRAMs"). The requirements and the first version of that section
were read by a reviewer who had no part in it, with the kit's views of the
macros, the cells and the layers. The reviewer worked pin access and channel
widths, the read cycle at SS, the static drop with 18 macros, M6 where the
pass-through bus crosses the macro field, the clock trunks and the spares'
reach through it, and found the widths, positions, pin counts, M4 pin access,
the seam's rows, the hop's pieces (59, 57.3, 64.1, 57.3 and 59 um), the M6
load (41% in the band at mid-die, 32% outside it), the clock's loads and the
cell count right. Eight findings came back, below with what became of them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The halves that face each other across a column's channel belong to
       one child, so a bit of the two children of a column meets only
       across mid-die: 256 crossings per channel against its 225 M5 tracks
       (release 1.1: 256 against 360).
     - major
     - None to the arrangement. The reviewer's fix, the low halves of all
       four children in one column and the high halves in the other, was
       laid out (run ``d3``) and placed 59,635 standard cells against
       53,900, since each child's controls and write data then reach two
       channels 50.7 um apart; with the clock tree and hold cells to come
       it would pass the cap of 61,500. The crossing also takes M3 and M7.
       The first global route of the arrangement (run ``d2``) ended with
       no overflow, its tightest area at 119% over the west quad's inner
       column at mid-die and 0.9% of the die above 100% (release 1.2: 110%
       and 0.2%).
     - global route of every run, sign-off's routing check
   * - D2
     - A grid of 30 um leaves a register at the centre of a grid square 30 um
       from every cluster in Manhattan distance, beyond the reach of 25 um.
     - major
     - The specification says that the reach is Manhattan. The spare stage
       already adds a cluster for every register beyond the reach less
       3 um, and run ``d2`` has 82 clusters, 14 of them added.
     - own spare check on the placed and the routed base
   * - D3
     - One addition for both macro kinds that brings the 18 macros to
       27 mW counts the output macros below the specification's 1.5 mW.
     - major
     - Partly taken. With release 1.1's addition, which keeps every macro
       at 1.5 mW or more, the halves counted 1.52 mW and ``power_mw`` read
       54.19, 54.12 and 54.05 mW against the goal of 54.0 (runs ``d2``,
       ``d7`` and ``d8``). The addition now makes each half the
       specification's 1.5 mW, and the output macros count 1.479 mW, 1.4%
       under, as release 1.2's ingress macros count 2.955 mW against 3.0.
       The README lists the power read with the higher addition.
     - sign-off's power and IR checks
   * - D4
     - Eight BUFx16f take 2.57 um2, not 0.6 um2.
     - minor
     - The estimate is corrected.
     - the specification
   * - D5
     - The east quad's inner channel spans 211.74 to 222.54 um, not 211.6 to
       222.4 um.
     - minor
     - The figures are corrected. The select's region boxes are drawn from
       the quad's snapped origin and stay 2.0 um inside the channel, more
       than a snap of 0.054 um can move a half.
     - floorplan check (keep-outs)
   * - D6
     - The read-cycle table rests on a typical-only macro view and is not
       marked as an estimate, its factor of 1.10 is not explained, and the
       outer partial word travels 50.7 um, not 45 um.
     - minor
     - The section marks the table as an estimate, explains the macros'
       derate and gives the cycle with the macro slowed as the cells are.
     - sign-off's slack check
   * - D7
     - The IR expectation leaves out the narrower center column, which
       raises the lanes' current per um2 by 1.27 and could bring the drop
       to about 1.8%.
     - minor
     - The section gives the range.
     - sign-off's IR check
   * - D8
     - The derivative has 18 macros where the specification names one
       256x256 SRAM per child and ten macros in all.
     - minor
     - The section states the departure and its reason.
     - the specification

Release 1.6, the derivative in a narrower outline
-------------------------------------------------

Release 1.6 adds ``are_top_narrow``, release 1.2 in an outline of
275.51 x 204.12 um (see the specification's section "Derivative in a
narrower outline"). The requirements and the first version of that section
were read by a reviewer who had no part in it. The reviewer worked the
outline arithmetic, the column widths, the hop's repeaters in the strips
beside the output macros, the M6 tracks and the band at mid-die, the pin
pitch on both edges (at least 4.3 M5 tracks a pin), the read cycle's sum,
the spare grid and the estimate of cells, area and power, and found them
right. Nine findings came back, below with what became of them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The outline departs from the main block's rule twice: its aspect
       ratio is 1.35, not 1.5, and it starts at 58.03% utilization, not
       52%, which would need a core of 59,983 um2 against the slot's
       56,248 um2. The plan names only the first.
     - major
     - The section names both as departures that the slot forces, with
       the reason. The slot, and with it the outline goal of the
       derivative's locked limits, comes from the switch; the derivative's
       floorplan check holds its own aspect ratio and 58% utilization.
     - floorplan check (utilization, aspect), sign-off's goal
       ``die_area_um2``
   * - W2
     - The plan's 56% and 62% are cells and macros over the core, not the
       cells' share of the area that the macros leave, which rises from
       24.1% to 29.8%; the core is 10.2% smaller, not 10.3%.
     - minor
     - The figures are corrected.
     - the specification
   * - W3
     - Squeezing the center column raises the vertical demand per um by
       1.41 (M3, M5, M7), not the horizontal one, and the plan gives no
       density or global-route figure.
     - minor
     - The directions are corrected, and the section gives release 1.2's
       center density (33.0%, run h3), the derivative's (47.6%, run
       ``n2``) and its global route, which ended with no overflow.
     - global route of every run, sign-off's routing check
   * - W4
     - The hop's end pieces keep their lengths (52 and 54 um), so the hop
       is about 265 um, and three repeaters would leave 80 um pieces, not
       90 um, which still read about 83 ps.
     - minor
     - The figures are corrected; four repeaters stay.
     - sign-off's electrical check (data transition)
   * - W5
     - The read cycle's wire row is scaled from release 1.0's 387 ps,
       where release 1.2 reads 430 ps, and 330 ps follows from no ratio
       given.
     - minor
     - The row is release 1.2's 430 ps scaled by the farthest lane's
       distance (341 ps), and the section gives the slack if the row did
       not shrink (262 ps).
     - sign-off's slack check
   * - W6
     - The 256x128 step raised VDD's drop by 8.8%, not a twentieth, and the
       estimate leaves out 11% more power per area.
     - minor
     - The estimate is about 1.7% per rail, with the derivation.
     - sign-off's IR check
   * - W7
     - The core would hold 10 VDD straps on M9, not 11, which leaves the
       east 24.09 um fed with VDD from one side.
     - minor
     - None. The strap positions in the section are die coordinates, and
       the derivative's abstract of run ``n2`` has 11 VDD straps (the last
       at x = 269.94 to 271.54 um, 3.97 um from the die's east edge) and
       11 VSS straps. The section now says that the positions are die
       coordinates.
     - the abstract (``make narrow-handoff``), sign-off's IR check
   * - W8
     - Moving the four upper macros' gates to their pins lengthens their
       enables by 117 to 178 um, which could use up release 1.2's +80.8 ps
       of enable slack, and a far gate could lose its climb on the trunk.
     - minor
     - Kept, with the figures of run ``n2``: the moved gates' enables kept
       69.3 to 97.9 ps of setup at SS on the own check's extraction, and
       every macro's clock led the latest register by 23 to 55 ps. The
       grade's repeater halfway would have left 89 um pieces of clock wire
       on the 178 um case.
     - sign-off's slack and clock checks, own clock transition check
   * - W9
     - The kit is 15 gates and two ties, 17 cells, not 17 cells and two
       ties, and the 256x128 derivative's rule for registers on a macro's
       halo is dropped.
     - minor
     - The count is corrected. The rule is not taken: it was made for
       the halves' seams, which this floorplan does not have, and every
       kind was within 22.1 um of every register in run ``n2``.
     - own spare check on the placed and the routed base
