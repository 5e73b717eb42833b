Galveston-ARE specification
===========================

Galveston-ARE is the allreduce engine of one port group of the switch. Eight
child links deliver FP32 contributions of up to 32 rows of 256 bits into
eight slots. When every member child of a slot has delivered all 32 rows, the
engine adds the rows in ascending child order and sends the 32 result rows to
the parent. The engine is one flat block, ``are_top``, on ASAP7, with the core
logic at 850 MHz and an AHB-Lite register file at 250 MHz. A 576-bit bus of
the port group also crosses the block through two register stages.

The ports, the registers and every latency that a testbench needs are given
in :doc:`interface`. This document explains how the engine works and why.


Normal operation
----------------

Rows and slots
~~~~~~~~~~~~~~

A row is 256 bits, eight FP32 elements, element ``e`` in bits
``32e+31:32e``. A slot is a set of 32 rows (row 0 to 31). The eight slots are
independent, and each child link can interleave the rows of different slots.
One use of a slot, from its first row to its last result row, is a round.

Each child has its own single-port 256x256 SRAM, at address
``{slot[2:0], row[4:0]}``. The results wait in two 256x128 SRAMs (bits 127:0
and 255:128) at the same address.

Child links and credits
~~~~~~~~~~~~~~~~~~~~~~~

A child sends a row as two flits of 128 bits in consecutive transfers, the low
half (``half`` = 0, bits 127:0) first. Every flit carries the slot and the
row. A child sends the rows of one slot in ascending order, 0 to 31, and
starts the next round of that slot at row 0 again.

The link is credit based. A child may send a flit only while it holds a
credit, and it gains one credit for each cycle in which ``child_credit`` is
high. The ingress has room for four flits, so it hands out four credits once
the engine is enabled, and one more each time a flit leaves its buffer. A
child's credit counter is reset together with the engine's core reset.

The ingress buffer has three parts: the input register (one flit), the low
register (the low half of the row in assembly) and the row register (one whole
row). A row moves into the row register when its high half arrives, and it is
judged there against the tracker. When it has been written to the SRAM, or
dropped, its two credits are returned. A row is finished when its SRAM write
has completed, and only then is it counted.

Halves that do not pair up are dropped at once, with the child's error bit
set, whatever the state of their slot:

* a high half with no low half waiting,
* a low half that is followed either by another low half or by a high half
  of another slot or row, and in both cases both flits are dropped.

The tracker is not told of a lone half. The row is simply missing, and the
child's next row of that slot is then out of order (see below).

Credits are granted, the first four and every returned one, only while the
engine is enabled and armed (see `Resets`_). Credits owed while it is not are
kept and granted later, one per cycle.

With four credits the credit loop limits a link to about four fifths of its
peak, since a returned credit can be used about five cycles after the flit
that freed it was taken (the workload run measures 0.81). A full group
needs a quarter of the peak for one result row every eight cycles, because
each child must deliver one row (two flits) per eight cycles.

Slot states
~~~~~~~~~~~

The tracker keeps one state per slot:

=========  ==============================================================
State      Meaning
=========  ==============================================================
IDLE       no round in progress
FILL       a round is open and rows are being accepted
READY      every member has delivered every row, waiting for the combiner
COMBINE    the combiner reads the slot
DRAIN      all result rows are written, the egress sends them
ABORT      the round timed out, its abort marker has not been accepted yet
=========  ==============================================================

A slot moves IDLE to FILL at its first accepted row, or at the first row of a
member that shows lost rows (case 10 of the judging table). At that moment it latches the child
mask and the time-out limit of the current configuration, and those stay for
the whole round. It moves FILL to READY when every member is complete, READY
to COMBINE when the combiner takes it, COMBINE to DRAIN when its last result
row is written, and DRAIN to IDLE when its 32nd result row has left on the
parent port. FILL to ABORT is the time-out, and ABORT to IDLE happens when the
parent accepts the slot's abort marker. When a slot returns to IDLE after
draining, its members' positions return to 0.

Child state per slot
~~~~~~~~~~~~~~~~~~~~

For each slot and child the tracker keeps four things:

* ``position`` (0 to 32), the next row that the child's link will send in this
  slot, which is also the count of rows delivered in a good round,
* ``late``, set when ``position`` refers to the remaining rows of an aborted
  round, which the child still owes,
* ``bad``, set when a row of the current round was dropped as out of order,
  so that the round cannot complete for this child,
* ``lost``, set when the child missed two rounds in a row (see `Time-out and
  abort`_).

A member is complete when its ``position`` is 32 and none of ``late``,
``bad`` and ``lost`` is set.

Keeping the link position apart from the good rows means that one damaged row
costs only its own round. The next round starts clean.

Judging a row
~~~~~~~~~~~~~

The ingress judges the row in its row register against the tracker in every
cycle until the row is written, dropped or held, and the first case that
applies decides. A row that case 6 or 7 holds is not judged again until its
slot is IDLE, whatever a change of the mask or a clear does to the open round
meanwhile, and it is judged in the first cycle in which the slot is IDLE. ``r`` is the row's number and ``p`` the child's position.
"Previous row" means ``p - 1``, or 31 when ``p`` is 0. "Current mask" is the
child mask of the configuration now in force, "round mask" is the mask that
the slot latched when it opened.

===  =========================================================  =====================================================
No.  Case                                                       Action
===  =========================================================  =====================================================
1    The slot is READY, COMBINE, DRAIN or ABORT                 Held in the row register, no credit, until the slot
                                                                is IDLE, then judged again
2    The child is lost in this slot                             Dropped
3    The child is late and ``r >= p``                           Dropped, as late if ``r = p`` (late count + 1) and
                                                                with the error bit otherwise. ``p = r + 1``, and at
                                                                32 the child is no longer late and ``p`` is 0
4    The child is late and ``r`` is the previous row            A repeat: dropped, error bit
5    The child is late and ``r < p - 1``                        The child has given up its late rows. It is no
                                                                longer late, ``p`` is 0, and the row is judged
                                                                again from case 6 in the same cycle
6    The child is not in the round mask (FILL) or in the        In FILL and in the current mask: held until the slot
     current mask (IDLE)                                        is IDLE. Otherwise dropped, error bit
7    FILL and ``p`` is 32                                       Held until the slot is IDLE (a child one round ahead)
8    ``r = p``                                                  If the child is bad: dropped, ``p + 1``. Otherwise
                                                                written to the SRAM and counted: ``p + 1`` when the
                                                                write completes, the slot's timer restarts, and an
                                                                IDLE slot opens
9    ``r`` is the previous row                                  A repeat: dropped, error bit
10   ``r > p``                                                  Rows were lost: dropped, error bit, ``p = r + 1``,
                                                                bad set, and an IDLE slot opens
11   ``r < p - 1``                                              The child has started its next round: error bit,
                                                                ``p = 32``, bad set, and the row stays in the row
                                                                register, so that case 7 holds it for the next
                                                                round
===  =========================================================  =====================================================

In an IDLE slot every child is at position 0, late or lost, so cases 7 and 11
arise only in FILL. Every dropped row returns its two credits. The position always follows the
link, so a lost row costs only its own round, a repeated row costs nothing
but the error bit, and the next round starts clean. The rules rest on one
assumption about faults: a child loses fewer than 31 rows in a row and
repeats only its last row. Within that, every row that is written belongs to
the same round as the other members' rows of that slot. The link carries no
round number, so a longer loss can look like a repeat, and the engine cannot
tell them apart.

Holding costs no data. A child that runs one round ahead waits until its slot
has drained, which takes at most 32k cycles for its own slot and for each slot
released before it (k members each), plus 14 cycles and any stall of the
parent. One-member slots can stretch this wait, because their combining writes
a result row in every cycle and egress reads wait for result writes. If a
one-member slot is combined during the wait, add 32 cycles for every slot
combined during it. Rows of a child that has only just been added to the mask
wait until the slot's current round is over, so a mask change during traffic
loses no row.

Dropped, late and held rows never restart the timer, so a child that keeps
sending without delivering still times out.

Release
~~~~~~~

The ingress hands its update (new position and flags) to the tracker in a
register, so the tracker applies it one cycle after the row was judged. The
row register stays empty for one cycle after a row leaves it, so the child's
next row is always judged against the updated state, and the slot states
that the other children see change one cycle later as well. A slot
therefore becomes READY at the second edge after its last member's last row
was accepted. If the time-out falls on that same edge, READY wins. Slots
that become READY in the same cycle enter the release queue lowest slot first.
The combiner takes slots from the queue in order.

Combining
~~~~~~~~~

The combiner works on groups of four rows. For rows ``r`` to ``r+3`` it reads,
for each member child in ascending order, those four rows of that child's SRAM
in four consecutive cycles. A group takes ``4k`` cycles for ``k`` members, and
a slot ``32k`` cycles. Each SRAM output goes through an 8-to-1 bank select
into the operand register, and from there into the adder lanes.

There are ``LANES`` adder lanes, 8 as built (the parameter takes 4 or 8). Each
lane adds one element. Its accumulate loop has four register stages (operand
select, align, add, normalize and round), and the interleave of four rows puts
the next add of a row exactly four cycles after the previous one. With four
lanes each group is read twice, first for elements 0 to 3 and then for
elements 4 to 7, and a row leaves every 16 cycles.

The arithmetic is IEEE 754 binary32 addition with round to nearest even.
Subnormal inputs and results are kept (no flush to zero), ``x + (-x)`` is +0,
``-0 + -0`` is -0, an overflow gives infinity, ``+inf + -inf`` gives NaN, and
every NaN that an addition produces is the canonical quiet NaN 0x7FC00000.
The first member's value is loaded into the sum unchanged, not added to zero,
so a one-member slot returns its rows bit for bit, and -0 and NaN payloads
survive. Because the order is fixed, the result is bitwise the same whatever
order the rows arrived in. For example, with members 1, 4 and 6 each element
of the result is ``(x1 + x4) + x6``, rounded after each addition.

When the last member's value of a row has been added, the row's result is
written into the output SRAMs. The combiner changes slots without a bubble,
which matters because a whole workload has only about 30 cycles of slack
against the throughput goal.

Resource sharing
~~~~~~~~~~~~~~~~

Combiner reads have priority over ingress writes on an ingress SRAM, and
combiner writes have priority over egress reads on the output SRAMs. With
``k`` members the combiner holds a child's SRAM for 4 of every ``4k`` cycles.
With one member it holds it for the slot's whole 32 cycles (64 with four
lanes), so a waiting ingress write or egress read waits at most 32 cycles
(64) for each slot queued ahead of it.

Egress and the parent port
~~~~~~~~~~~~~~~~~~~~~~~~~~

The egress sends the rows of a slot in ascending order, and slots in the order
in which they were released. It reads a row from the output SRAMs once it has
been written. Each result row carries its slot and row number. When a slot's
32nd row has been accepted by the parent, the slot returns to IDLE.

Abort markers (``parent_abort`` high) go out between result rows. The order of
a marker against result rows is free, and markers leave in the order of their
aborts, lowest slot first within one cycle. A marker carries the slot and the
mask of missing children in ``parent_data[7:0]``, with ``parent_row`` and the
other data bits zero.

The parent must accept a row or a marker within a bounded time for the engine
to make progress. The time-out limit must exceed that bound plus the hold
times above (see `Time-out and abort`_).

Throughput
~~~~~~~~~~

With a full group of eight members and eight lanes, a slot takes 256 cycles of
combining, so one result row leaves every 8 cycles, and in general one every
``64/LANES`` cycles. Results of a group of four rows leave in four consecutive
cycles, so over a workload of ``N`` rows the first and last result rows are
``8N - 29`` cycles apart (from the edge of the first transfer to that of the
last) when nothing stalls. The throughput goal is
``result_cycles x lanes <= 64 x result_rows``, which leaves 29 cycles of
slack for the whole workload, so the combiner must never wait between slots
while a slot is READY.


Time-out and abort
------------------

Each slot has a 24-bit timer in core cycles. It runs only in FILL, starts at
zero when the slot opens, and restarts at each accepted row of that slot. A
limit of zero means no time-out. Otherwise the slot aborts at the LIMIT-th
clock edge after the last restart, unless a row of the slot is accepted at that
edge. The accepted row wins, and the timer restarts.

At the abort the slot enters ABORT, the egress sends one abort marker, and the
missing mask (the members that were not complete) is recorded for the AHB
side together with the abort count. The slot returns to IDLE when the parent
accepts the marker. While the slot is in ABORT all of its rows are held, so a
slot can never abort twice before its first marker has left.

Each member's state changes at the abort as follows:

=====================================  =========================================
Member at the abort                    Afterwards
=====================================  =========================================
complete                               position 0, ready for the next round
position 32 but bad                    position 0, bad cleared
position below 32 (bad or not)         late, bad cleared, position kept, so it
                                       owes rows position to 31
already late                           lost, not late, position 0
lost                                   still lost
=====================================  =========================================

So a missing child that delivered ``d`` rows owes its next ``32 - d`` rows,
which are the late rows of the aborted round. They are dropped, and the
child's next round starts clean. A child that is still late at the next abort
has missed two rounds and is lost, because its rows can no longer be matched
to rounds. A lost child's rows are dropped, and every round of that slot
aborts with the child in its missing mask, until software clears the child
with a write of ``CLEAR``. Non-members keep their state.

A row that arrives while its child is late, lies below the owed position and
is not a repeat of the previous row (case 5) is taken as the start of the
child's next round. This is how a child that gave up a round without sending
its late rows comes back.

The limit must exceed the longest wait of a good system, measured on it, with
a margin, as the reference document "Deadlock, Livelock and Hang Detection"
argues (Rule 4). In a good system a round's timer waits for the slowest
member's next row, and that row may itself wait behind a hold. With a parent
that accepts within ``P`` cycles, a limit of ``8 x 32 x max(8, P) + 32 P``
cycles plus the link's own worst gap covers every hold in a full group. Up to
seven slots can wait in the output SRAMs ahead of the one that a held row
waits for, and these eight slots leave at one row per 8 cycles, or per ``P``
cycles when the parent is the slower, so for ``P`` of 8 or less the limit is
``8 x 256 + 32 P``. We recommend at least 4096 cycles with a parent that
accepts every offer within 8 cycles.


Rules for the children
----------------------

The engine relies on three rules of the link protocol that it cannot enforce.

First, all children of a group start their rounds in one common order of
slots, for example slot 0, 1, 2 and so on in turn, although rows of rounds that
have been started may interleave. A held row blocks its whole link. If child A
waited on slot 0 behind child B while B waited on slot 1 behind A, neither
slot could complete. With one common order of round starts, the round that a
held row waits for always comes earlier in that order than the held row's
own round, and a wait can never close a loop.

Second, after a core reset every child abandons its old rounds and restarts
from a round that all children share, at row 0 of each slot. The engine's
state has been cleared, and a child that merely resumed would be summed with
another child's older round. See `Resets`_ for how software restarts the
engine.

Third, the parent accepts every transfer within a bounded time.

A child that ``CLEAR`` brings back follows one more rule, with its software
and the slot's other members, which `Configuration and status`_ gives.


Model check of the round rules
------------------------------

The rules for rounds, holds, time-outs and late rows were model-checked with
Murphi (``model/murphi/are_rounds.m``, run by ``make model``) at the
smallest size where requests collide: two children, two slots and four rows
a round. The model has the row register of each child as its whole buffer,
the judging table, the slot states with the combiner and egress folded into
one busy state, time-outs at any moment of FILL, core resets, and one fault
of a child (a lost row or a repeated row). Each row carries the round that
its child sent it in, and the model asserts that a released slot holds rows
of one round only, from every member. With the common order of round starts
it finds no deadlock and no mixed round in about 35 million states.

Writing the first model settled three points, and each counterexample is now
a test of the bench:

* An earlier form of case 5 took any row below the owed position as a new
  round. A repeated row 0 right after a time-out was then summed with rows
  of the next round. Repeats of the previous row are now told apart.
* Without one common order of round starts, two children that each hold a
  row for the other's slot deadlock (the ``protocol`` run covers children at
  different speeds).
* Children that resume after a core reset instead of restarting together
  get rows of different rounds summed, which is why the engine stays
  disarmed after a core reset (the ``resets`` run).

The model leaves out the mask (both children are always members), ``CLEAR``,
the time-out counter itself (an abort may come at any moment) and the data
path.

A second model, ``model/murphi/are_pipeline.m``, follows the judging pipeline
cycle by cycle for two children and one slot of three rows: the row register
judged against the tracker's registered state, the update applied one cycle
later together with the member changes of an abort, and the slot states with
time-outs, release, drain and marker acceptance as free events of each cycle.
Its only stall is the one of the design, a row register that takes a new row
only when it was empty for the cycle. It asserts that a released slot holds
rows of one round only and that no update is in flight when a slot is
released or drained, and it passes in 47,320 states. A variant that lets a
row enter at the edge at which the last one leaves fails: a slot is then
released while the update of its last row is still in flight. It leaves out
the SRAM port wait (a waiting row is judged again each cycle with no update),
``CLEAR`` and the mask.


Configuration and status
------------------------

The register file sits on the fabric clock behind the AHB-Lite slave. The
map is in :doc:`interface`. Software writes ``MASK`` and ``TIMEOUT`` and then
``CTRL``. The first write of ``CTRL`` after a fabric reset makes the
configuration valid. From then on the fabric side sends the configuration
word (enable, mask, limit and the clear commands) to the core by a four-phase
handshake, over and over, so every change reaches the core within 100 core
cycles. A round uses the mask and limit that the core's copy held when
the round opened.

``CLEAR`` carries two commands. The fabric side collects the bits written
into it until the next configuration word is loaded for the crossing, sends
them once in that word, and then clears them, so each write acts once. A word
that reaches the core while the core is in reset is dropped with its clears,
which the reset has done already. Writing ``CLEAR[8]`` zeroes the error bits,
the late and abort counters and the last-abort record.

Writing ones into ``CLEAR[7:0]`` brings those children back in the slots
where they are lost. Where a child is not lost, the engine still knows its
place in the slot's rounds, also when it is late or complete, and the clear
changes nothing there, so that the child's next rows are matched to the right
round. In each slot where the child is lost, it is no longer lost, and

* in a round in FILL of which it is a member, it is set to position 32 and
  bad, so that the round cannot complete with it and its next rows are held
  until the slot is IDLE,
* anywhere else it goes to position 0, not late or bad.

The clear reaches the core within 100 core cycles of the end of the write's
data phase, in a cycle that no port shows. A round of the slot that opens
before that cycle does not expect the child, and one that opens after it
does, and the link carries no round number by which the engine could tell
which round a row 0 of the child belongs to. So a clear needs the slot to be
quiet, and the rule for a cleared child ``c`` and its software is:

* In each slot where child ``c`` is lost, no round may open from the write of
  ``CLEAR`` until 100 core cycles after its data phase: the slot's other
  members start no new round of it in that time, and child ``c`` sends
  nothing of it.
* After that, child ``c`` and the other members start the slot's next round
  at row 0.

A round of the slot that is open at the write, with the child among its
members, still aborts with the child in its missing mask, whether the clear
reaches the core before the abort or after it, and the rows of the next
round wait until it has. A round that opens within the 100 cycles can sum
rows of two rounds of the child, whichever round it starts with. In a slot
where it acts, a clear wins over a row update of the same cycle, which is
lost. Elsewhere that update takes effect.

Status crosses back the same way, as a snapshot of the core's counters and
flags that is renewed at least every 100 core cycles, so a read shows the state of
a recent moment, not of the read cycle.

Both handshakes work at any ratio and phase of the two clocks, a fabric clock
divided from the core clock included, and so does a fabric reset that lasts
at least 4 cycles of each clock (see `Minimum reset lengths`_). The bounds of 100 core cycles hold for a
fabric clock from a quarter of the core clock (212.5 MHz) up to 250 MHz. The
lower end is what the testbench's crossing run shows, not a derived figure.

Status counters
~~~~~~~~~~~~~~~

The tracker keeps two 16-bit counters for the status snapshot. ``ABORTS``
counts time-outs, and ``LATE`` counts the late rows dropped in case 3 of the
judging table. Several slots can time out in one cycle, and several children
can have a late row dropped, so a cycle adds up to eight to a counter. The
sum is taken one bit wider, and when its carry is set the counter loads
0xFFFF instead. So a counter stops at 0xFFFF, also when one cycle's events
would take it past, and it holds there until ``CLEAR[8]`` or a core reset
zeroes it. A clear wins over the events of its own cycle.

The switch firmware reads the counters seldom. A wrapping counter would read
as a few after a burst of more than 65,535 events, while a saturated one
shows that the count is at least 65,535. Releases 1.0 and 1.1 wrap at 2^16.
Release 1.2 makes the change as a functional ECO (see `Functional ECO 1`_).


Resets
------

Both resets are active low, asynchronous at the pins, and enter their domains
through reset synchronizers. Every register is reset synchronously, because
ASAP7's scan flops have no asynchronous reset, and every clock gate opens
while its domain's reset is asserted so that the reset reaches the registers
behind it.

=======================  ====================================================
Reset                    Effect
=======================  ====================================================
``core_rst_n`` alone     Clears the ingress buffers, the tracker, the
                         combiner, the egress and the core's copy of the
                         configuration. No credit is given and
                         ``parent_valid`` is low while it lasts, and flits
                         that arrive are discarded. The engine is not armed
                         afterwards. Both crossings' handshakes run on, the
                         fabric side runs on, and the pass-through keeps
                         passing data.
``fab_rst_n`` alone      Clears the registers of the AHB slave and both sides
                         of both crossings' handshakes. The configuration becomes
                         invalid, so nothing is sent to the core, which keeps
                         its copy and goes on with the traffic. While it lasts
                         every selected transfer gets a two-cycle ERROR
                         response from a small responder that has no reset,
                         so no write is lost quietly.
Both                     Both of the above.
=======================  ====================================================

Arming
~~~~~~

After a core reset the engine is not armed, and it grants no credit even when
the configuration that arrives from the fabric side says enabled. It becomes
armed when it receives a configuration word with the enable bit clear. This
keeps traffic from restarting by itself after a core reset while the children
still hold their old positions. Software restarts the engine like this:

1. write ``CTRL.ENABLE`` = 0 (at power-up, write ``MASK`` and ``TIMEOUT``
   first),
2. wait until ``STATUS.ARMED`` reads 1,
3. restart the children at a common round,
4. write ``CTRL.ENABLE`` = 1.

A fabric reset alone does not disarm the core.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The core reset must stay low for at least 4 core cycles and the fabric reset
for at least 4 cycles of each clock, since the fabric reset also enters the
core domain (see below). The reset
synchronizer needs two edges to pass the assertion, one more if its first
stage samples the falling pin as it changes, and one edge of asserted internal
reset clears every register in the domain, since all resets are synchronous and
every clock gate is open during reset.

The crossings' handshakes are reset by the fabric reset alone, on both sides:
the core side has its own synchronizer of ``fab_rst_n`` on the core clock.
A handshake whose two sides were reset apart would leave the other side's
request or acknowledge standing, and the held word could then change while a
capture of it is pending, or a stale acknowledge end a transfer that was
never taken. A core reset therefore leaves both handshakes running. The
status crossing goes on carrying snapshots, now of the core's reset values,
and the core's copy of the configuration ignores the words that it captures
while in reset and takes the next one. At a fabric reset, which lasts at
least 4 cycles of each clock, the core side enters reset within three core
edges of the pin and the fabric side within three fabric edges, so each side
enters while the pin is still low and leaves only after it has risen. The two
resets therefore overlap at every ratio of the clocks, either side may enter
first, and neither side loads a word while in reset. A fabric reset of 4
fabric cycles that is shorter than 4 core cycles, possible only with a fabric
clock faster than the core clock, can let the fabric side leave its reset
before the core side enters it, which this argument does not cover. The
crossings' assertions in the RTL are off from the first side's entry to the
last side's exit. The held data
registers have no reset and change only at a load, so a capture always takes
a word that has stood still since its request was first sampled. A transfer
that the reset cut short is repeated with the next word. The crossings'
timing constraint rests on this. It bounds every path between the clocks by
1.0 ns with clock latency ignored, which is enough because a word is loaded
at the edge at which its request rises and is captured only after two edges
of the other clock have seen that request.

The clocks must run during a reset. At power-up both resets are asserted
together, and neither is released before both have been low for 4 fabric
cycles, so that the fabric reset has cleared both sides of the crossings
before either starts to read the other.


Pass-through
------------

``pass_out`` is ``pass_in`` delayed by exactly two ``core_clk`` cycles. The
two register stages have no reset and no clock gate, and they keep passing data
through a core reset, because the bus belongs to the port group. The first
stage stands at the west edge and the second at the east edge, so the neighbor
sees a latency of two.


Scan and clock gating
---------------------

Every register group with an enable is clocked through a clock gate whose test
enable is ``scan_en``. The pass-through stages are the only ungated register
groups, besides the synchronizers and a few valid registers. The flow
replaces every flop with a scan flop and stitches 24 chains by location: 23
on ``core_clk`` and one on ``fab_clk``, about 460 flops each. No chain mixes
the domains or ends on the first stage of a synchronizer. In the RTL the scan
ports exist with ``scan_out`` tied low.


Implementation plan
-------------------

Sizes
~~~~~

At the first synthesis the block has the units below. The counts are the
synthesized ones, recorded in the runs table.

=================  ======  =======================================================
Unit               Copies  Contents
=================  ======  =======================================================
``are_ingress``    8       input, low and row registers, judging, credits
``are_sram_in``    8       one ``fakeram7_256x256`` with its port select
``are_tracker``    1       slot states, child state, timers, release queue
``are_combiner``   1       read schedule, bank select, LANES ``are_fp_lane``
``are_sram_out``   2       one ``fakeram_256x128`` each
``are_egress``     1       read order, marker queue, parent port registers
``are_passthru``   1       two stages of 576 flops
``are_regs``       1       AHB-Lite slave and registers, on ``fab_clk``
crossings          2       ``are_cdc_config``, ``are_cdc_status``
=================  ======  =======================================================

Floorplan
~~~~~~~~~

The die is a rectangle 1.5 times as wide as tall, sized for 52% utilization
(cells and macros over the core) at the first synthesis, and fixed at RTL
freeze. The synthesized netlist with scan flops counts 5,922 um2 of cells
and 25,153 um2 of macros, so 52% needs a core of 59,880 um2, which is
299.70 x 199.80 um on the row and site grid. Side margins of 3.24 um and top
and bottom margins of 2.16 um make the die 306.18 x 204.12 um
(62,497 um2), 1.5 times as wide as tall. The macros take most of the area. The eight ingress macros
(33.25 x 84 um) stand in two quads of four, children 0 to 3 in the west quad
and 4 to 7 in the east quad. In each quad two columns of two macros face their
pin edges into one channel of 17.28 um, with read-data pins toward the
quad's middle and write-data pins toward its ends. The first level of the bank
select, ``are_quad_select``, picks among the quad's four SRAMs and sits in the
channel, so only 256 read wires leave each quad. Synthesis keeps it as a unit,
and a region over the channel holds it there during global placement. The
region goes after that, because the legalizer would keep every other cell out
of it, the select's own repair buffers included. The combiner, with the second
level of the select, and the lanes sit in the center column between the quads
at mid-height.
The two output macros (16.72 x 84 um) stand at the north end of the center
column facing the egress, which sits under the parent pins. Each ingress unit
sits in a band along the south edge near its child's pins. Narrow columns
along the west and east edges hold the two pass-through stages, and the bus
between them crosses the die on M6. Each bit is given one M6 track from pin
to pin. The core's 199.8 um hold 3,121 M6 tracks at the 0.064 um pitch, and
a band of 40 um at mid-die (625 tracks) is left to the quads' read data,
which leaves the channels there over the inner macro columns on M6. The
tracks near the M8 straps are left out too, since the grid's stacked vias
from M5 to M8 cut them every 5.4 um. The straps of both rails stand every
6.25 um, and a stack's six rows of cuts reach 0.23 um to each side. A bit
keeps a further 0.62 um away, one global-route cell (0.57 um), the wire's
half width and its spacing, because the router counts capacity per cell row,
and a row that a stack touches has a single free track left. So 1.7 um of every 6.25 um is
left out, and the bits are spread evenly over the remaining 1,803 tracks.

Pins: child links on the south edge in child order, child 0 at the west end;
the parent port in the middle of the north edge, AHB-Lite in its west part and
scan in its east part, clocks and resets on the north edge; ``pass_in`` on the
west edge and ``pass_out`` on the east edge. Signals use M1 to M7, and M8 and
M9 carry power only.

The macros' signal pins lie on a 0.144 um pitch 0.012 um off the M4 grid, so
every macro origin is chosen to put its pins on M4 tracks, and the two macros
of a column do not abut. Rows beside macros keep a tap within 30 um, so
channels too narrow for tapped rows get placement blockages.

Pass-through hop
~~~~~~~~~~~~~~~~

The middle hop of each bit runs about 296 um from the west stage to the east
stage. Placement prices a wire at the kit's average of 32 ohm/um, so its
repairs would buffer the hop every 30 um (release 1.0 had 6,283 repair cells on
it, 4.98 mW at the workload). The hop is planned instead, from the M6 wire
that it is held to: 11.9 ohm/um by the extraction rules, and up to 0.26 fF/um
where the bit runs between two busy tracks (0.12 fF/um with free neighbours),
nearly all of it coupling. The data transition limit is 80 ps at every corner,
and SS binds.

The sign-off extraction reads a long hop piece far slower than the flow's
own. In run g1 the hop had two repeaters, at x = 102.1 and 203.2 um, just
outside the quads, so its pieces were 97 to 101 um long. The ECO round's
extraction read 62.6 ps at the worst pin, and sign-off's 94.2 ps, with the
same total wire resistance (1.35 kOhm) and capacitance (25 to 27 fF) on that
piece. Against sign-off, a piece's slew is mostly its wire's: for a BUFx12
driver (36.7 ps alone) the worst 98 um piece read 80.9 ps, which leaves
about 72 ps to the wire, and that term falls with the square of the length.
Pieces of at most 64 um keep the wire's part near 30 ps. The only rows free
of macros for every bit are the two quad channels and the center column, so
the hop takes four repeaters:

=======================================  ========  ==============  ===========
Piece of the hop                         Length    Driver          Worst at SS
=======================================  ========  ==============  ===========
west register to the driver              1 um      repair buffer   54.9 ps
west stage to the west channel           52 um     INVx8           55.1 ps
west channel to the west output macro    63 um     INVx6 LVT       69.3 ps
across the egress, between the macros    64 um     INVx6 LVT       74.5 ps
east output macro to the east channel    63 um     INVx6 LVT       67.8 ps
east channel to the east stage           54 um     INVx6 LVT       51.8 ps
=======================================  ========  ==============  ===========

The worst transitions are from sign-off's extraction of the closing run g4.
The driver is the bit's own inverter from synthesis, moved beside its west
register and sized to INVx8, down from the INVx13 of run g3 for its input
(4.3 fF against 6.9 fF at SS) and its area. That input is still the largest
load on the register's output, which the slew repair buffers where it must. The
repeaters stand in the middle of each quad channel (x = 57.8 and 247.8 um)
and 2.16 um outside each output macro (x = 120.7 and 184.9 um), side by side
where two bits share a row. They are four LVT INVx6 to a bit, an even count,
so the bit reaches the east stage as it left the west one. Sign-off's
equivalence check of the routed netlist and the latency check of two abutted
copies confirm that.

We chose inverters for area and power. An INVx6 takes 80% of a BUFx6f's
area and about a third of its internal energy per transition, and with an
INVx8 driver in place of an INVx13 the hop's repeaters and drivers take
353 um2 and 4.32 mW at the workload, against 462 um2 and 4.67 mW with
BUFx6f repeaters (run g3). The price is slew. An inverter passes more of its
input's slow edge on than a buffer does, and its 3.3 fF input adds 2 fF to
every piece, so the middle pieces read 10 to 16 ps slower than with BUFx6f
(53.3 to 61.3 ps in run g3). The worst piece keeps 5.5 ps to the limit, and
3 of the hop's 2,880 inputs read over 70 ps. The hop's cells and nets are
held, so the ECO round cannot mend a piece that drifts over, and sign-off's
electrical check is the guard. INVx8 repeaters would take back only about
3 ps on the worst piece (71.6 ps in run w10). The five pieces take about
200 ps of the 1176 ps period, so the hop's setup slack is large, and the
latency stays two register stages. The cells and nets of the hop are held
from placement on, and the nets are routed on M6. Where two bits meet in one
cell row the router jogs between neighbouring tracks, so many nets have a
short piece on M5 or M4.

Placement repair
~~~~~~~~~~~~~~~~

Global placement buffers for slew and timing while the cells are still in a
rough spread, and on the kit's average wire. In release 1.0 its trees stayed
in the layout, 23,754 of the 28,952 repair cells after detailed placement,
many of them inverter pairs 16 um apart on nets with 300 ps of slack. So
detailed placement takes out every tree of the placer's repair buffers and
inverters below a driver, keeping one inverter at the driver where some
sinks see it inverted, and repairs the nets again on the final places. Held
cells, such as the pass-through hop's, are never part of such a tree. The
estimates by the rules read long coupled nets faster than sign-off does
(the hop's pieces by up to half), so the ECO round keeps 12% of the slew
limit in hand and sign-off's electrical check is the judge. From there on the
estimates take the kit's extraction rules, which price each wire on the
layers that the router will likely give it. Global placement and the tree
keep the average wire, since on the rules they left 2 tracks of global-route
overflow and a macro clock buffer at 40.7 ps.

A macro input takes 5 fF at the end of a wire of up to 50 um across the
channel or over its own macro. The x1 inverter that synthesis puts behind
each write-data and address register leaves the pin over the slew limit, and
the repair then adds a buffer at every one of the 2,404 macro inputs. The
inverters and buffers that drive macro inputs therefore start at x4.

The repairs change only what misses. Setup repair changes the cells of the
paths that fail and leaves the rest as synthesis and the slew repair left
it. Hold repair pads only the endpoints that miss the hold margin and keeps
nothing more in hand at the others. Left to its defaults, the router's
repair sized every cell together before detailed routing, on paths that met
as well. In run g3 that was 12,683 cells sized up at detailed placement,
where 22 endpoints failed. The default hold repair also padded endpoints
that met narrowly, with 8,210 delay cells for 2,474 failing endpoints in run
w1 against 3,683 in run w2.

Since the paths then end near the margins, the routing and ECO repairs aim
50 ps above the setup requirement at SS and 10 ps above the hold
requirement at FF. Sign-off read hold at FF 3 to 5 ps tighter than the ECO
round did (runs w2, w4 and w6), and setup 9 ps tighter in run w2 but a few
ps looser in runs w4 and w6. Note that the routing stage repairs hold on
the fast corner's derates after its setup repair, and the delay cells take
most of the setup margin back at SS (+56.4 ps before, +6.7 ps after in run
g4). The ECO round then repairs setup before hold in each of its three
rounds, and ends at +53.0 ps on its own extraction.

Clocking
~~~~~~~~

=============  ==========  ==========  ============
Clock          func        shift       Skew target
=============  ==========  ==========  ============
``core_clk``   1176 ps     10 ns       80 ps
``fab_clk``    4 ns        10 ns
=============  ==========  ==========  ============

The ``core_clk`` trunk runs from the north pin down the center on M7 and out to
the quads and edge columns on M6, and ends at the inputs of the leaf level.
The leaf level drives the clock gates, the macros' gates and the free
registers' buffers directly, and nothing below it buffers a clock but the
gates themselves. The clock cells are SLVT. Each clock gate (ICGx8DC) drives
at most 30 registers within 40 um: 30 clock pins of 0.45 fF and about 60 um
of wire come to some 23 fF, where the gate's transition at SS is 33 ps from
its table and 35.5 ps at the worst gated register once routed and
extracted (run g4). A gate's registers are taken in runs of their scan chain
order and cut where a run exceeds 30 registers or 40 um or would straddle a
macro. The cuts leave many small groups, so the groups are then joined. The
smallest group joins the group with which it spans least, if the two fit
within 30 registers and 40 um and straddle no macro, and this repeats until
no group can join another. In run g4, 510 gates and copies serve the 216
gates of the RTL. Run g3, without the joining, had 681, and 201 of them drove
fewer than five registers. A gate's clock pin takes 5.9 fF, as
much as 13 register clock pins, so every gate copy saved also saves a quarter
of a leaf. A leaf buffer (BUFx16f) drives four gates within 40 um. A free
buffer drives up to 30 ungated registers (the pass-through stages, and a few
synchronizer and valid registers), and stands one stage below a trunk
repeater, for the stage that a gate adds on the other branches.
Each macro's gate is a leaf of its own and drives a buffer at the macro's
clock pin, which takes 25 fF. In all 168 leaves (run g4) hang in groups of
up to eight under group nodes, and two levels of four-way cuts join the
groups to the root. Every branch but the macros' has the same stages. Where a node's net would take more than 36 fF or
reach farther than 90 um, each of its branches gets repeaters, and every node
of that level gets as many as the one that needs most.

Equal stages do not make equal latencies, because the branches differ in
length and load. In run w3 the registers under one group node were clocked
35 ps after those under another, more than the leaf cells can take back
within their slew. So the trunk is balanced level by level from the top.
At each level every node's branch, its repeaters and the node's own cell, is
sized to bring the mean latency of the registers below it nearest to that
of the latest node of the level. The leaf cells are then sized the same way.
Each sizing keeps the slew at the pins that it sizes within 34 ps on the
placement's estimates. The two upper levels end within 4 and 9 ps of each
other in run g4, but the group nodes and the leaves reach only so far with
the smallest cell at that slew, and the leaves' means still span 340 to
388 ps. Only early branches are slowed, and a slowed branch can hold leaves
later than the level's latest mean, so the latest register moves later too.
The registers' spread at SS fell from 63.0 ps (run w3) to 48.8 ps (run g4),
and the mean latency rose to 338.7 ps at SS (322.0 ps in run g3). Trunk nets are
routed on M6 and M7, and at least 95% of the trunk wire is on them. Clock
nets stay under 40 ps of transition at every corner. The 36 fF and 90 um of
the node rule are estimates on the placement. A node with eight loads spread
over 90 um can reach 60 ps on plain M6, so the trunk nets get the router's
double spacing and the leaf balance keeps every leaf input within 34 ps; the
own slew check holds every clock pin of the routed tree to 40 ps at each
corner. The worst in run g4 is 35.9 ps at SS, at the input of a leaf buffer
whose group node the balance slowed, since the balance does not check the
loads of the pins that it sizes.

The macros are clocked ahead of the registers. An SRAM needs 50 ps of hold at
every input at every corner, while the registers that drive its write data,
address and enables have most of a cycle to spare, and the read path starts
at the macro's clock. Once the trunk stands, each macro's gate therefore
climbs it one stage at a time, to the input net of the repeater that drives
it, while the worst hold at the macro's inputs on the tree's estimates is
under 10 ps, for at most four stages. A step is taken back if it would put
the macro's clock more than 58 ps ahead of the latest register at SS on the
tree's estimates, since the skew target counts the macros' clock pins too, or
take the upper net past the 34 ps that the leaf balance allows. The derates
widen that lead on the routed tree, so the own skew check measures it again
there, on the latest derated arrival at every register and macro clock pin.
The routed tree reads the lead wider than the estimates. Run w3 planned
69.1 ps and read 80.9 ps of skew against the 80 ps target, and runs w5 and
g4 read 9 and 8 ps more than planned, so the budget is 58 ps. The macro pin
buffers are BUFx16f and stay out of the leaf balance, and the macros'
branches are thus the one exception to equal stages. In run g4 three macros
climbed two stages and seven one, which put them 18 to 55 ps ahead of the
latest register on the estimates. No macro reached 10 ps of hold there, and
917 delay cells in the channels make up the rest (2,919 in run g3, whose
hold repair also padded endpoints that met). The worst skew pair at SS is
child 6's macro at 319.4 ps against a tracker register at 382.9 ps.

Scan chains take each 15 um of their path one clock net at a time, and the
copies of a gate take runs of their registers' chain order, so that most
shift paths join two registers on one gate copy.

Power grid
~~~~~~~~~~

M1 and M2 rails, M5 straps that also reach the macros' M4 supply pins, and M8
and M9 straps joined to M5 by stacked vias. M6 and M7 carry no straps, because
the pass-through bus and the clock trunks need their tracks. The static drop
is at most 2% per rail, fed at points every 50 um on the M9 straps, counting
3.0 mW for each ingress macro and 1.5 mW for each output macro. Sign-off
takes each macro's power from its Liberty at the workload and adds a fixed
figure per macro kind. The Liberty gives 0.731 to 0.832 mW (mean 0.774) for
an ingress macro and 0.698 mW for an output macro over the workload run, so
the configuration adds 2.226 and 0.802 mW, and each macro counts between
2.96 and 3.06 mW, or 1.50 mW.

Timing budget
~~~~~~~~~~~~~

The period is 1176 ps with 35 ps of setup uncertainty. At the slow corner the
late derate is 1.05 x 1.07 on data cells, 1.05 x 1.05 on clock cells and 1.05
on nets, and 1.10 x 1.07 on the macros, which have a typical view only (so
figures that rest on them are estimates).

Hold is to be checked without aging. The timer applies one late clock derate
to the launch clock of a setup check and to the capture clock of a hold
check alike, and each corner is timed in one session, so the SS hold check
carries the aging factor on its capture clock as well. We keep it as added
pessimism rather than split the corner. At SS it widens the gap between
launch and capture at a port register by about 13 ps of a 250 ps insertion,
and a layout run with the SS clock derate at 1.05 alone needed about 2,200
fewer hold cells, a fifth of them (see the runs record of the closure). FF
hold carries no aging.

The flow's routing and ECO sessions hold both corners with one set of
derates. With the slow corner's, the fast corner's hold read some 5 ps worse
than sign-off reads it, and the repairs padded for that. Hold binds at FF
(sign-off read +7.6 ps at FF and +22.2 ps at SS with the aging in run u24),
so the flow repairs and measures hold on the fast corner's derates, and
setup on the slow corner's. That took about 1,700 hold cells out. The flow
then reads SS hold without the aging on the capture clock, some 13 ps
optimistic on a path whose capture clock shares little with its launch
clock. Sign-off's hold check at SS is the guard, and it reads +17.9 ps in
run g4, with +7.0 ps at FF.

The read cycle was planned as below, and the built figures are those of the
slowest read path of run f3 at SS with the router's extraction, from child
0's macro in the west quad to lane 4's operand register.

========================================================  =======  =====
Read cycle at the slow corner, ps                         planned  built
========================================================  =======  =====
SRAM clock to output, 218 x 1.10 x 1.07                   257      257
first level of the select, in the quad's channel          80       115
wire to the lanes with repeaters, and the second level    140      387
operand register setup                                    25       30
clock skew, macro late against register early             30       47
uncertainty                                               35       35
total against 1176.5                                      567      871
========================================================  =======  =====

The wire from the west quad's channel to the lanes crosses the inner macro
column and takes nine repeaters, so it costs far more than planned, but the
cycle still has 305 ps to spare. The select therefore carries no register
stage. The built column is release 1.0's. Since release 1.1 the macros are
clocked ahead of the registers, so the skew row counts in the read cycle's
favour and the figures are conservative.

The longest lane stage, normalize and round, is about 18 levels or 500 ps.
Input ports leave about 500 ps from pin to register and output ports about
570 ps, so every port register sits beside its pin. The pass-through's middle
hop is about 290 um in one period.


Functional ECO 1
----------------

Release 1.2 changes one rule, the counting of ``ABORTS`` and ``LATE`` (see
`Status counters`_). In the RTL the tracker takes each counter's sum one bit
wider and loads all ones when the carry is set. Nothing else changes at the
ports or inside, so release 1.2 is made as an ECO on the routed layout of
release 1.1 rather than by a new layout. The registers, scan chains, clock
tree and pins stay as they are.

Logic
~~~~~

In the layout of release 1.1 each counter bit's register takes its next value
``d[i]`` from a gate that has the core's synchronous clear folded in,
``d = keep & sum``, where ``keep`` is low during a core reset or a
``CLEAR[8]``. The sum's carry out of bit 15 is not built, since a wrapping
counter has no use for it. The events of a cycle add at most 8, so the
addend's upper bits are zero and the carry out is simply
``count[15] & c15``, where ``c15`` is the carry into bit 15. The adder
already builds its complement, ``~c15``, as the end of an OR chain that feeds
the bit-15 gate (an XNOR of ``count[15]`` and ``~c15`` there, with ``keep``).
The ECO adds this logic to each counter::

   carry    = ~(~c15)                      one inverter
   armed    = count[15] & keep             NOR2 of QN[15] and the clear
   D[i]     = d[i] | carry & armed         one AO21 for each bit i

For example, at 0xFFFC with five events the carry is set, ``d`` is 0x0001 and
every D pin sees a one, so the count reads 0xFFFF. At 0xFFFF in a cycle
without an event of that counter (the status clock also runs for the other
counter and for error bits), ``c15`` is clear, ``d`` is 0xFFFF and the count
holds. During a clear ``d`` is zero and ``armed`` is low, so the clear still
wins.

The split follows the timing. ``~c15`` is the latest signal of the counter,
about 70 ps ahead of ``d[15]``, so only one inverter stands between it and
the AO21 gates. ``armed`` comes from register outputs and the clear early in
the cycle and can take two stages of buffering along the column of registers.
A first version of the plan, ``d[i] | (count[15] & ~d[15] & keep)``, put three
gates behind ``d[15]`` and missed setup by 50 ps. The run record of
functional ECO 1 lists every version that was tried.

Cells
~~~~~

The kit's scan flops have an inverted output only, so ``armed`` is a NOR2 of
the register's QN for bit 15 and the clear. Each counter (``aborts`` and
``late``) gets these cells:

==========================================  ==========  ===========================================
Cell                                        Kind        Inputs, output net
==========================================  ==========  ===========================================
``eco1_<counter>_carry_inverter``           INVx4       ``~c15``, ``eco1_<counter>_carry``
``eco1_<counter>_arm``                      NOR2x1 (L)  QN of bit 15 and the clear,
                                                        ``eco1_<counter>_armed``
``eco1_<counter>_arm_buffer_low``           BUFx4       ``armed``, ``eco1_<counter>_armed_low`` to
                                                        the AO21 gates of bits 0 to 7
``eco1_<counter>_arm_buffer_high``          BUFx4       ``armed``, ``eco1_<counter>_armed_high`` to
                                                        the AO21 gates of bits 8 to 15
``eco1_<counter>_stop_<i>``                 AO21x1      ``carry``, buffered ``armed`` and ``d[i]``,
                                                        ``eco1_<counter>_next_<i>`` to the D pin
==========================================  ==========  ===========================================

That is 20 cells a counter and 40 in all, with no new register. All are of
regular threshold voltage but the NOR2, which is of low threshold voltage
because the regular one left its net a little over the repair's slew margin.
Each AO21 drives the functional D pin of its scan flop, and the scan input
stays as it was, so the chains do not change.

The ECO script finds everything by query on the routed database of release
1.1. It takes the registers by name (``u_tracker.status_aborts[i]`` and
``u_tracker.status_late[i]``, with the suffix that synthesis appends) and the
gates that drive their D pins. The ``keep`` net is the one source that the
bit-15 gates of both counters share behind buffers, and the clear is the
input of the inverter that drives it. At each bit-15 gate, ``~c15`` is the
input that the gate also takes through an inverter and that the register
does not drive. The script stops if any of these is not found exactly once.

Note that no single ``keep`` net reaches all 32 next-value gates. In release
1.1 the slew repair has split ``keep`` into buffered copies, and bits 0 to 2
of ``ABORTS`` and bits 1 and 2 of ``LATE`` take the clear itself through
NOR2 gates. The ECO uses the clear, which gains two loads.

Placement, routing and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new cell is placed in a run of filler cells that it covers exactly, the
nearest such run to its target, so that no cell of release 1.1 moves and no
gap is left to fill. The AO21 gates stand beside their registers, each armed
buffer among its eight AO21 gates, the NOR2 beside the bit-15 register and
the inverter beside the gate that drives ``~c15``. The stage lists the filler
cells that it takes out, and the run record gives the count. Sign-off's frozen
check does not count filler cells, so they need no exception there. The ECO
touches 77 nets, which are routed again:

* the 32 former D nets, which now end at the AO21 gates,
* the 32 new D nets from the AO21 gates,
* the two ``carry``, two ``armed`` and four buffered ``armed`` nets,
* the nets that gain a load, which are the two ``~c15`` nets, the two QN nets
  of bit 15 and the clear.

The router may lay a few other nets anew as it goes, away from the new cells
too (the run record lists them), so sign-off's count of rerouted nets is
higher than 77. Then, on the extracted wires, every cell and net but the new
ones and the touched nets is held and the repairs run with the margins of the
base's ECO round, so that they can only size the new cells or buffer the
touched nets. A cell that they add or widen takes free sites in the same way,
and its nets are routed again. The stage stops on any setup, hold, slew or
load miss of the whole design, or any routing violation, before it writes the
database. Fill is unchanged, since no gap is left. The placement, the timing
and the counts are given in the run record of functional ECO 1.

The sign-off command proves the routed netlist equal to the synthesized
patched RTL and to the patched RTL itself. Its configuration for the ECO
takes release 1.1's routed layout as the start, keeps its placement, clock
tree, pins and outline, and allows no moved cell, at most 200 added cells and
at most 400 rerouted nets.



Speed grade at 1 GHz
--------------------

Release 1.3 adds a second speed grade: the function of release 1.2, ECO 1
included, with ``core_clk`` at 1.0 ns, at the same long-life corner and
derates and under every other limit of the specification. It is dropped into
the slot of the 850 MHz block, so it keeps the outline, the pins in their
places and the M9 straps where the switch's grid lands on them. The fabric
clock stays at 250 MHz and scan shift at 100 MHz. The RTL is release 1.2's,
the copy that ``make eco-src`` patches, and the layout is made anew from it
by the same flow at the shorter period, with the settings of
``flow/grade_1ghz.tcl``. Release 1.2 at 850 MHz stays as it is.

Everything that the RTL counts is in cycles of its own clock, so it keeps its
count and shrinks in time: the throughput of one result row every 8 cycles,
the reset lengths, the 100-cycle bounds of the crossings and the time-out.
The 24-bit ``TIMEOUT`` reaches 16.78 ms at most (19.74 ms at 850 MHz), and
software that sets it from a time must use the grade's period.

Timing budget at 1,000 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

The period loses 176.5 ps and the derates and the 35 ps of uncertainty stay.
Port budgets are fixed times from the mean clock arrival, so every port path
loses the whole 176.5 ps too. The scan outputs, which are held to half a
period in ``func``, lose 88 ps, half as much. The crossings keep their bound
of 1.0 ns, the AHB-Lite side keeps its 4 ns clock and shift keeps its 10 ns.

We took the budget from the paths of release 1.2, timed at SS in ``func``
with sign-off's parasitics of run h1 and the constraints at 850 MHz. The
table gives the worst slack of each class of path, and what it becomes when
the same layout is timed at 1.0 ns. For the read cycle the slack is that of
the worst path that starts at a macro's clock, since the operand registers'
worst paths start at the bank select's registers, which have a row of their
own.

==============================================  ======  =======  ========
Class of path at SS, worst slack in ps          Ends    850 MHz  1.0 ns
==============================================  ======  =======  ========
Read cycle, macro to operand register           256     +309.2   +132.7
Bank select registers to operand register       260     +178.5   +2.0
Lane, load flags to operand select              486     +56.9    -119.6
Lane, sum to operand select                     70      +95.7    -80.8
Lane, operand select to align                   530     +434.0   +257.5
Lane, align to add                              363     +63.6    -112.9
Lane, add to normalize and round                263     +61.2    -115.3
Macro inputs (write data, address, enable)      2,404   +59.8    -116.7
Macro clock gate enables                        8       +80.8    -95.7
Ingress to ingress (mostly clock gate enables)  8,003   +125.6   -50.9
Ingress to tracker                              103     +69.5    -107.0
Tracker to tracker                              1,565   +81.1    -95.4
Tracker to ingress                              81      +168.4   -8.1
Egress to egress                                1,667   +164.7   -11.8
Core reset synchronizer to ingress gates        64      +212.1   +35.6
Configuration registers to tracker              16      +602.0   +425.5
Child links in                                  1,168   +64.4    -112.1
Credits out                                     8       +225.7   +49.2
Parent port out                                 266     +316.5   +140.0
Parent ready in                                 36      +88.5    -88.0
Pass-through, in to west stage                  576     +345.1   +168.6
Pass-through, hop                               576     +713.6   +537.1
Pass-through, east stage to out                 576     +382.2   +205.7
Scan outputs in ``func``                        48      +63.8    -24.5
Crossings (bound of 1.0 ns)                     216     +773.1   +773.1
==============================================  ======  =======  ========

The read cycle, the pass-through stages and the outputs of the parent port
keep their margins, so the macros, the select's channel and the edge columns
stay where they are. The read cycle of the first table in `Timing budget`_
becomes 867 ps against 1,000, of which the wire from the west quad to the
lanes and the second level of the select take 430 ps. The bank select's
control registers, which steer the operand multiplexers of all eight lanes,
end at +2 ps, and the credits and the reset synchronizer's fanout under the
repairs' aim of 50 ps, so these are repaired too.

Every class that fails at 1.0 ns fails by 8 to 120 ps, and in release 1.2
it fails for one of four reasons:

* Release 1.1's repairs change only the cells of failing paths, and at
  850 MHz they left the long paths as placement made them. In the worst lane
  path the combiner's ``load`` flag passes a hold cell and five fanout
  buffers (268 ps) before 22 lane cells (672 ps, already 11 of them LVT and 6
  SLVT).
* The macros' write enables are the tracker's judgement of a row, and they
  run from the tracker in the center column to the pins on the macros in
  both quads, through chains of weak repeaters (up to 300 ps of wire).
* Every clock gate's enable, inside the design as well, is due about 75 ps
  before the registers' edge, because the gate's clock pin is one stage ahead
  of its registers, and the gate asks 68 ps of setup. Enables are due at
  1,319 to 1,384 ps at 850 MHz, against 1,420 to 1,480 ps at register pins.
* Input ports into a clock gate's enable (``child_flit_valid``,
  ``parent_ready``) have their budget from the mean clock arrival, so they
  pay the gate's lead and setup out of the port budget. From the pin to the
  enable that leaves about 180 ps for a child link and 280 ps for
  ``parent_ready``, where a register pin has 325 and 435 ps.

The grade therefore keeps the RTL and the floorplan and changes the
repairs. Synthesis runs at 1.0 ns, and after placement every cell is sized
and buffered together for the new period rather than only the cells of
failing paths, which rebuilds the fanout chains, sizes the lanes' gates and
the enables' logic, and brings the tracker's outputs to the macros on
stronger repeaters. Scan flops stay at x1 and x2 in that repair, because the
x4 flop's clock pin takes 0.58 fF against 0.45 fF and would overload the
clock gates' groups. The placement's timing is the gate for routing. The
read cycle, the pass-through and the crossings need no change.

The floorplan is release 1.1's: the outline, the macros, the channels, the
power grid and the pass-through columns are made by the same script. The
pins are taken from release 1.1's floorplan, each at its layer, place and
size, because the pin placer would place the north and south pins by the
grade's own netlist and move them by up to a few microns (run t8).

Port paths are squeezed from both sides at 1.0 ns. The launch reference is
timed early and the capturing register late, so a child link's path from
pin to register must take at least about 65 ps at SS (where the hold check
carries the aging derate on its capture clock) and 47 ps at FF, while it may
take at most about 240 ps for setup. A hold cell that the repair puts on a
port's net ahead of its split slows every load of the port, the clock gate
enables among them (run t2 missed setup by 28.5 ps so). The routing stage
and the ECO round therefore pad every register pin that an input port reaches
with under 20 ps of hold at FF by one delay cell at the pin, before their
hold repair, which then finds nothing to pad on the port's net. A pin is
padded only where its setup at SS keeps 60 ps.

The child links' valid inputs into their input registers' clock gates stay
the tightest paths of the grade. The only lever left after sizing is the
RTL: a flit register ahead of the gate's enable, which would move the link's
capture one cycle later and the credit loop with it. In run h2 the grade
meets setup by +15.7 ps at SS on these paths and +152.9 ps at FF, and hold by
+6.6 ps at FF and +25.0 ps at SS. Its run record gives every trial and a
table of release 1.2 against the grade.

Clock tree and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree keeps its structure, trunk layers and cells, with two changes. Its
balance keeps the nets that it sizes within 30 ps on the placement's
estimates rather than 34 ps, because the routed trunk read up to 9.5 ps above
the estimate at the loads of a node that the balance had slowed (run t1).
That leaves about 0.5 ps against the limit of 40 ps if the excess is the
same, and the own check measures every clock pin of the routed tree. Where
placement leaves a macro's clock gate more than 60 um from the macro's clock
pin, a repeater halfway drives the buffer at the pin (child 5's gate stood
98.7 um away in run t3, and its buffer's input read 40.3 ps). The macros are
still clocked ahead of the registers for their hold, within the skew target.
The read cycle gains from it, and the macros' input paths lose up to 58 ps,
which the repairs see. The SLVT share stays far under the limit of 28%. The
repair after placement takes cells to LVT first and leaves SLVT to the clock
cells and a few paths.

Power and IR drop
~~~~~~~~~~~~~~~~~

Every switching figure of the core domain scales with the clock. Each
ingress macro counts as 3.53 mW and each output macro as 1.765 mW (3.0 and
1.5 mW at 850 MHz, times 1,000/850). The macros' Liberty gives 0.831 to
0.845 mW for an ingress macro and 0.799 mW for an output macro at the
workload at 1 GHz (run t6), less than the 850 MHz figures scaled, since
their leakage does not scale. The configuration therefore adds 2.693 and
0.966 mW. Release 1.2 takes
52.27 mW, of which 1.39 mW is leakage, so the same cells take about 61.3 mW
at 1 GHz (slightly less, since the fabric domain does not scale). The goal is
63.5 mW (54.0 mW scaled with the clock), which leaves about 2 mW for the
grade's larger cells and their leakage. The static drop scales with the
current, so release 1.2's 1.36% and 1.43% become about 1.6% and 1.7% against
2% per rail, on the same grid and the same feed points.

Crossings at 1 GHz
~~~~~~~~~~~~~~~~~~

Let F be the fabric period in core cycles (4 at 1 GHz, 3.4 at 850 MHz). A
two-stage synchronizer and its capture cost three edges of the receiving
clock. In ``are_cdc_config`` one round of the handshake is a core capture
(3), the fabric side's view of the acknowledge (3F), the core's drop of the
acknowledge (3) and the fabric side's view of that (3F), so 6 + 6F cycles. A
write that just misses a load waits one round and a capture, 9 + 6F. The
status snapshot is at most 6 + 9F old. With one more edge at each
synchronizer for a sample that resolves late, these are 12 + 8F and 8 + 12F,
44 and 56 core cycles at F = 4. The snapshot binds, and 8 + 12F stays within
100 core cycles up to F = 7.67, so the bounds of 100 core cycles hold at
1 GHz for a fabric clock from about 130 MHz up to 250 MHz. The grade's
testbench runs the crossing test at a fabric ratio of 7 (143 MHz), and its
other runs take the fabric clock at 250 MHz, a quarter of the core clock.
The sign-off command takes at most 12 runs, so the grade's crossing run
replaces the one at a ratio of 4, which release 1.2's configuration runs on
the same RTL and bench. In time the bound becomes 100 ns, against 118 ns at
850 MHz.


Spare cells and metal-only ECO 2
--------------------------------

Release 1.4 prepares the 1 GHz grade for its base-layer tape-out. After that
date the grade can change only in metal, so its base carries spare cells:
small clusters of unconnected gates beside the registers that a later change
can wire into the logic without new cells. Release 1.2 at 850 MHz has no
spares and stays as it is.

Spare kit
~~~~~~~~~

The kit is sized from the fixes that this block is likely to need. They are
changes of control logic, such as a counter's limit, a decode or the
condition of a state change, and not of the data path, whose fix would need
hundreds of gates. The two changes made so far serve as examples.
Functional ECO 1 took 40 cells for two saturating counters: 2 inverters,
2 NOR2, 4 buffers and 32 AO21, one AO21 per counter bit along a column of
registers. ECO 2 below takes one XOR2, one OR2 and a tie-low net. A cluster
therefore holds a few cells of each common function, so that a change of two
to four terms finds all its gates in one cluster, and a wider change such as
ECO 1 takes cells from the clusters along the registers that it touches. The
kinds that a change most often takes more than once in one place (inverters,
NOR2, OR2, AO21 and XOR2) come in pairs, so that the first use of a kind in a
cluster leaves every register a free spare of that kind within reach.

=========  ======================  =====  =============================
Kind       Cell (LVT)              Count  Drive at SS, 60 ps transition
=========  ======================  =====  =============================
inv        ``INVx2``               2      9.2 fF
buf        ``BUFx2``               1      9.6 fF
nand2      ``NAND2x2``             1      8.0 fF
nor2       ``NOR2x2``              2      8.7 fF
nor3       ``NOR3x2``              1      7.9 fF
and2       ``AND2x2``              1      9.4 fF
or2        ``OR2x2``               2      9.5 fF
ao21       ``AO21x2``              2      9.4 fF
oa21       ``OA21x2``              1      9.3 fF
xor2       ``XOR2x2``              2      9.2 fF
tie low    ``TIELOx1`` (RVT)       1      ties every input of the cluster
tie high   ``TIEHIx1`` (RVT)       1      output open, for a change that needs a one
=========  ======================  =====  =============================

The gates are LVT, which the specification leaves unrestricted, so that a
spare in a 1.0 ns path costs about as much as the logic around it. Their
leakage is a few microwatts in all. The x2 sizes are used because the x1
gates drive only 3.2 to 4.5 fF within 60 ps, which would need a cluster every
15 um.

The kit has no flip-flop. A spare flop would have to be a sink of the clock
tree, with its own clock gate or an always-enabled branch, and a link of a
scan chain from the start, because a metal change keeps the tree and the
chains as they are. A fix that needs new state in this block (for example a
flit register ahead of the input clock gates, about 9 registers per child)
needs more registers than a cluster could hold in any case. Such a fix goes
to a base-layer revision.

Reach
~~~~~

A spare has no repair buffer in front of it or behind it, so its own drive
sets how far it may stand from the registers that it serves. The weakest
kind, ``NOR3x2``, drives 7.92 fF with a 40 ps input transition before its
output transition reaches 60 ps at SS. That keeps 20 ps below the 80 ps
limit for the extraction's spread. Less one register's D pin (0.51 fF),
it is 43 um of wire at the kit's 0.173 fF/um, or 34 um of Manhattan distance
with a route a quarter longer than that. Every register must have a spare of
each kind within 25 um (Manhattan, cell centre to cell centre), which leaves
a quarter of the drive for a second load. At that distance (5.9 fF) each kind
switches in 33 to 63 ps at SS, or 38 to 71 ps with the slow corner's derate
of 1.1235 (5% for variation times 1.07 for aging), and the wire adds about
2 ps. A change with two spares in series thus costs about 150 ps. In the
ingress units the credit, owed and row registers have 135 to 260 ps of setup
slack at SS (run e1's layout), so a change of one or two spares fits there.
The input valid registers and the clock gates' enables have only about 30
to 90 ps and take one fast spare at most, or none.

The reach is measured from the spare's output side. The source of a change
is an existing gate, often an x1 RVT gate that reaches 80 ps at about 5 fF.
It can drive an AND2, OR2, AO21, OA21, XOR2 or BUF input (0.5 to 0.9 fF) up
to about 19 um away, but an INV, NAND2, NOR2 or NOR3 input (1.1 to 2.6 fF)
only about 10 um away. A change whose source stands farther off takes the
cluster's ``BUFx2`` first, or an input-light kind. The ECO stage times the
whole design after the change and stops on any slew or setup miss.

Clock gates are not counted as registers for the reach. The clock tree stage
clones them after the spares are placed, and a gate's enable logic stands
among the registers that it serves, whose clusters are within reach.

Clusters
~~~~~~~~

The stage ``flow/spares.tcl`` runs after global placement and scan stitching,
before the repairs of detailed placement. It finds the flip-flops by query,
groups them on a 30 um grid and puts one cluster at the register nearest to
the centroid of each tile's registers, so that every cluster stands in the
rows among the registers and never on a macro or in a channel. Any register
still more than 22 um from a cluster (the reach less 3 um for legalization)
gets a cluster of its own, until none is left. The clusters therefore follow
the units' placement. In run v4 the 73 clusters stand as follows, each named
by the unit with most registers within reach:

==================================================  ========
Where                                                Clusters
==================================================  ========
Ingress bands of the west quad (children 0 to 3)     15
Ingress bands of the east quad (children 4 to 7)     17
Tracker, center column                               12
Lanes, center column                                 12
First level of the bank select, west quad channel    1
Egress, under the parent pins                        5
Pass-through columns at the west and east edges      11
==================================================  ========

The register file and the crossings sit beside the egress and the tracker
and are served by their clusters. The clusters hold 1,241 cells (1,095 gates
and 146 tie cells), 2.0% of the placed standard cells, in 138 um2.

Every input of a cluster's gates is tied low by the cluster's own
``TIELOx1``, never straight to a rail. An input that a change leaves on the
tie net reads a defined zero, which suits NOR, OR, XOR and AO21 inputs, while
a NAND2, an AND2 or the B input of an OA21 then gives a constant. Outputs
stay open. The cells and their tie nets are kept from every repair, resizing
and fill of the flow. ``make check-spares`` reports them by kind with their
area and the largest register-to-spare distance over the free spares, and
fails on a missing kind, an untied input or a distance over 25 um. It runs on
the grade's placed and final layouts and on ECO 2's. Sign-off's logic checks
pass with the spares in the netlist (run v4): an open output and a tie net
are not findings of its structure check, and its equivalence checks compare
registers, so no setting lists them.

Metal-only ECO 2
~~~~~~~~~~~~~~~~

A ``TIMEOUT`` of 1 is shorter than the engine's own latency and can abort a
round at the edge before it becomes ``READY``, with an empty missing mask.
With ECO 2 the grade takes a ``TIMEOUT`` of 1 exactly as 2, so that the
smallest limit is always one that the engine can meet. 0 still means no
limit, and the register reads back what was written. Release 1.2 at 850 MHz
keeps the rule of 2 or more.

In the RTL each slot's round configuration loads ``round_limit``, which is 2
where ``config_limit`` is 1 and ``config_limit`` otherwise, into its
``limit`` register and derives ``limit_one`` from it, so ``limit_one`` is
never set. In the layout each slot register takes a D value that already
holds the synchronous reset, and the eight slots share one source net per
bit. With ``one = ~rst & (config_limit == 1)`` on the net that feeds the
``limit_one`` registers, the change is::

   limit[0]   D = bit0 ^ one        one XOR2 (a limit of one has bit 0 set)
   limit[1]   D = bit1 | one        one OR2
   limit_one  D = 0                 the nearest cluster's tie-low net

where ``bit0`` and ``bit1`` are the present source nets of ``limit[0]`` and
``limit[1]``. For example, a ``TIMEOUT`` of 1 gives ``bit0`` = 1, ``bit1`` = 0
and ``one`` = 1, so the slot loads 2. A ``TIMEOUT`` of 3 gives ``one`` = 0
and loads 3 unchanged.

The stage ``flow/eco2.tcl`` finds the 24 registers by name, follows their D
nets back through the repair buffers to the three source nets, and stops
unless each source reaches exactly its eight registers. It takes the free
spare of each kind nearest to the pins that it joins, moves its inputs from
the tie net to the source nets, gives its output a new net that takes over
the source net's loads, and moves the loads of ``one`` to the nearest tie-low
net. No cell is added, removed, moved or resized. Only the six changed nets
lose their wires. The base keeps layer rules on the pass-through hop's nets,
which the detailed route would otherwise lay anew, so the stage drops those
rules for its session. The global route keeps the changed nets on M2 to M4,
where their old wires also ran, and the clock nets are routed first and give
way last. The change therefore touches M1 to M4 and the vias V1 to V3, and
every layer from V4 up, the clock trunks on M6 and M7 and the grid on M8 and
M9 among them, keeps its mask. The stage stops on any setup, hold, slew or
load miss of the whole design or any routing violation.

The new path runs from the ``core_limit`` registers through the limit-of-one
decode to a spare and into the slot registers. It changes only when software
writes ``TIMEOUT``, but it is timed as a single-cycle path, with about
400 ps of setup slack at SS and 47 ps of hold slack at FF after the change
(run e4). The sign-off configuration of ECO 2 takes the grade's routed base
as its start, keeps its base layers, clock tree, pins and outline, holds the
layers from V4 up unchanged, and allows no added, removed, moved or resized
cell and at most 150 rerouted nets.


Derivative with 256x128 ingress SRAMs
-------------------------------------

The switch's second memory source offers no 256-bit-wide macro of 256
words, so release 1.5 adds a derivative of release 1.2, ``are_top_sram128``,
that keeps each child's 256x256 buffer in two ``fakeram_256x128`` macros
side by side in function. Its function, ports, registers, bench and
throughput are release 1.2's at 850 MHz (ECO 1 included), and it drops into
the same place in the switch top: the same outline, pins (shapes, edge and
order) and M9 straps. Release 1.2 and the 1 GHz grade stay as they are. The derivative departs
from the specification's macro set of one 256x256 SRAM per child (ten
macros in all) because the second memory source has no such macro, and it
has 18.

The wrapper's split
~~~~~~~~~~~~~~~~~~~

Only ``are_sram_in`` changes. Its macro becomes ``u_macro_low``, which holds
bits 127:0 of every row, and ``u_macro_high``, which holds bits 255:128.
Both take the wrapper's one gated clock, its chip enable, its write enable
and its address, so the two halves act as one 256-bit macro in every cycle:
a row is written and read whole, and the read data is the two halves' output
words side by side. The wrapper's clock gate, port select and enables are
release 1.2's, so no register is added or removed, and the bench runs
unchanged with the kit's 256x128 model, which the output SRAMs already use.
The derivative's configuration plants a fault in which the halves' write
data are swapped, so that every row returns with its halves exchanged, and
the workload run must fail on it.

A ``fakeram_256x128`` is 16.72 x 84.0 um with its 267 signal pins on one
84 um edge on M4, at a 0.288 um pitch: read data over the lowest 37 um,
write data over the next 37 um, and address, write enable, chip enable and
clock in the last 6 um, the same places as the 256x256 macro's pins at half
the density. Its Liberty has the 256x256 macro's timing and power tables.

Floorplan
~~~~~~~~~

The outline, the pins, the M8 and M9 straps, the pass-through columns
(12.96 um at each edge) and the center column's plan (the output macros at
its north end facing the egress channel of 25.92 um, the combiner and lanes
below them) are release 1.1's. Only the two quads change.

Each child's two halves stand side by side in the child's level of a quad
column, the low half to the west. Their pin edges face each other across a
channel of 10.8 um that belongs to the column, so the low half is mirrored
(MY in the upper level, R180 in the lower one) and the high half is not (R0
and MX). As in release 1.1, the lower level is flipped so that read data
faces the quad's middle and the controls face the die's north and south
edges. A column's channel thus holds the pin edges of four halves, two
children's, with 534 signal pins on each side (1,068 in all), against the
2,092 of release 1.1's quad channel of 17.28 um: 99 pins per um of width
against 121. After the macros' halos of 2.0 um
on each side it keeps 6.8 um of rows, and the quad's two channels together
keep 13.6 um against the release's 13.28 um for the same four children's
wrappers and select.

A quad's two columns stand back to back across a seam of 6.48 um. The
pass-through hop needs a repeater there: the hop's pieces are held to about
64 um, and with the quads' channels at x = 38 and 89 um (west quad) no other
row free of macros for every bit lies between the west stage and the output
macros. The seam's rows keep 2.48 um after the halos, room for the end taps
and the two repeaters that share a row at most (0.432 um each). The
repeaters stand at x = 63.46 and 242.26 um, and beside the output macros at
120.80 and 184.93 um as in release 1.1. The pieces are then about 59, 57,
64, 57 and 59 um long, the longest the release's own middle piece.

A quad is 4 x 16.72 + 2 x 10.8 + 6.48 = 94.96 um wide, 11.18 um wider than
release 1.1's 83.78 um, so the center column narrows from 106.2 to 83.9 um.
Below the output macros it holds the combiner and lanes at the full width.
Beside the output macros it keeps 12.3 um on each side (8.3 um of rows).
Every macro origin is on the 0.054 um grid and puts the pins on M4 tracks,
as before, so a snapped half may stand up to 0.054 um west of its nominal
place and a channel may be that much narrower.

The first level of the bank select, ``are_quad_select``, is a bitwise
AND-OR of the quad's four children. Its four inputs for a bit now leave two
channels: children 0 and 1 of the west quad (4 and 5 of the east) face the
west column's channel, and children 2 and 3 (6 and 7) the east column's. A
region of two boxes, one over each channel of the quad as the macros' placed
edges bound it, holds the select's cells during global placement, and the
placement splits each bit's gate tree between the two. The inner channel
(x = 83.6 to 94.4 um in the west quad, 211.7 to 222.5 um in the east) is the
nearer to the lanes, and the outer channel's partial word crosses one column
pitch (50.7 um) more over macros on M5 and M6 in the band at mid-die that
release 1.1 keeps free of the pass-through bus.

The counted area is 6,017.7 um2 of cells (flops at their scan twins' area)
and 25,280.6 um2 of macros, 52.27% of the frozen core, against release 1.1's
52%. The keep-outs are the macros' halos of 2.0 um and the placement
blockages over row pieces without a tap within 30 um, as in release 1.1.

Power grid
~~~~~~~~~~

The grid is release 1.1's. The M5 straps every 5.4 um run over the halves
and connect to their M4 supply bars, which cross each half's 16.72 um width,
so each half takes three straps of each rail. The M8 and M9 straps and the
feed points on M9 are unchanged. The specification counts each 256x128
macro as 1.5 mW, so the 16 halves take the 24 mW of the eight 256x256
macros and the block's macros take 27 mW, as in release 1.2. Sign-off adds
one figure per macro kind to the Liberty's power at the workload, and both
macro kinds of the derivative are ``fakeram_256x128``. The Liberty gives
0.7195 mW for a half on average at the workload, since each half sees its
child's every access, and 0.6985 mW for an output macro (run ``d7``). We
add 0.7805 mW, so that every half counts the specification's 1.5 mW and the
16 halves the 24 mW of release 1.2's ingress macros. The output macros then
count 1.479 mW each, 0.04 mW under 3.0 mW for the two, as release 1.2's
ingress macros count 2.955 mW each against 3.0 mW. Release 1.1's addition of
0.802 mW would keep every macro at 1.5 mW or more and add 0.39 mW to
``power_mw``.
The static drop of release 1.2 (1.36% VDD, 1.43% VSS) had nearly the same
macro power over the same area, but the combiner and lanes now sit in a
center column 1.27 times narrower, so their current per um2 rises by that
much. If release 1.2's worst drop was over the lanes, the derivative's may
reach about 1.8%, within the 2% limit.

Clock of the halves
~~~~~~~~~~~~~~~~~~~

One clock gate per child drives both halves' clock pins, which face each
other across the column's channel at the same height, about 11 um apart,
at the channel's north end in the upper level and its south end in the
lower level. Each pin (25 fF) gets its own BUFx16f at the pin, as every
macro clock pin does, and both hang on the gate's net, so the child's gate is
a leaf with two loads of 2.3 fF where release 1.1's had one. The gate climbs
the trunk toward the macros' hold target as in release 1.1, and both halves
move with it. The tree gains eight buffers. The trunk stays on M6 and M7;
its branches to the quads run over the macros on M6 as before, and the
release's 95% share is the target.

Three settings of the derivative's clock tree came out of its runs. A
macro's gate is an ICGx5, whose clock pin takes 2.2 fF against the
ICGx8DC's 5.9 fF, because the gate drives only its two pin buffers and the
climbs stopped where the next net up passed the 34 ps that a climb may leave
(run ``d2``). A gate that placement left farther than 45 um from its pins
gets a repeater halfway to each buffer, since one gate 84 um away read
44.1 ps at both (run ``d4``). And ``fab_clk``, whose pin stands over the
west quad's inner high halves and whose registers spread over 134 um of the
narrower center column, takes a BUFx12 root 14 um from its pin and one
level of two-way cuts (runs ``d4`` and ``d5``).

Read cycle at SS
~~~~~~~~~~~~~~~~

The read path runs from a half's clock to the operand registers of the
lanes. The macros have a typical view only, so the constraints derate them
by 1.10 for the slow corner and 1.07 for aging, in place of the 1.05 and
1.07 of the cells, and every figure that rests on them is an estimate. The
budget is planned from release 1.0's built figures:

========================================================  =======
Read cycle at the slow corner, ps                         planned
========================================================  =======
SRAM clock to output, 218 x 1.10 x 1.07                   257
first level of the select in the channels                 115
the outer channel's partial word, 51 um more on M5/M6     45
wire to the lanes with repeaters, and the second level    387
operand register setup                                    30
clock skew, macro late against register early             47
uncertainty                                               35
total against 1176.5                                      916
========================================================  =======

The cycle keeps about 260 ps, so the split select carries no register
stage. Were the macros to slow from typical to slow as the kit's cells do
(about 1.45 times), the first row would read about 355 ps and the cycle
would still keep some 160 ps. The macros are still clocked ahead of the
registers, so the skew row is conservative.

Spare cells
~~~~~~~~~~~

The derivative is a new base, so it carries the spare cells of the 1 GHz
grade's method: the kit, the grid of 30 um and the reach of 25 um of the
section "Spare cells and metal-only ECO 2", placed after global placement.
The reach is Manhattan distance from cell centre to cell centre. A grid of
30 um alone leaves a register at the centre of a grid square 30 um from
every node, so the stage adds a cluster for every register beyond the reach
less a margin of 3 um, and the own spare check measures every register
against every kind after placement and on the routed base. Global placement
leaves some registers over the halves, and legalizing moves them into the
nearest rows, which can be a seam without a cluster (28 um away in run
``d2``). The stage therefore counts a register on a macro or its halo at the
halo's nearest edge.
The kit's reach rests on each kind's drive within a 60 ps transition at SS,
which does not depend on the period. At 850 MHz a path has 176 ps more than
at 1 GHz, so a change of two spares in series (about 150 ps) fits wherever
the grade's did. The outline is the grade's, so the grid gives about 73
clusters before the added ones, some 1,240 cells and 138 um2.

Estimate
~~~~~~~~

From release 1.2 (run h3): 58,165 placed standard cells, 8,377.1 um2 and
52.27 mW. The derivative adds the spares (about 1,240 cells, 138 um2), eight
macro clock buffers (2.6 um2) and the channels' longer select wires, and
counts its macros at 26.96 mW against release 1.2's 26.64 mW. The estimate
is about 59,500 cells against the limit of 61,500, about 8,520 um2 against
8,900 um2, and about 52.7 mW against 54.0 mW, with setup at SS near release
1.2's +54.9 ps against +35 ps.


Derivative in a narrower outline
--------------------------------

The switch's denser variant sets its port groups in a row at a smaller
pitch and gives the engine a slot of 275.56 x 204.12 um, release 1.2's
height and nine tenths of its area. Release 1.6 adds a derivative of
release 1.2, ``are_top_narrow``, for that slot. Its RTL, bench, ten macros
(eight ``fakeram7_256x256``, two ``fakeram_256x128``), function and
throughput are release 1.2's at 850 MHz, ECO 1 included, so its design
description is ECO 1's and its bench, coverage and mutants are those of
ECO 1's configuration. It is laid out anew as a base with spare cells.
Release 1.2, the 1 GHz grade and the derivative with 256x128 ingress SRAMs
stay as they are.

Outline
~~~~~~~

The die keeps release 1.1's height, 204.12 um, and its margins (3.24 um at
the sides, 2.16 um at the top and bottom). Its core is the widest whole
number of 0.054 um sites (the macros' x grid as well) that leaves the die
within the slot: 4,982 sites, 269.028 um, for a die of 275.508 x 204.12 um
(56,236.7 um2, against the goal of at most 56,247.7 um2).

The derivative departs from the main block's outline rule in two ways,
both forced by the slot. Its aspect ratio is 1.35, not 1.5, because the
slot fixes the width and the height must stay release 1.2's, so that the
derivative abuts release 1.2's copies in a row with its pass-through pins
level with theirs (at 1.5 and 275.56 um the die would be 183.7 um tall).
And it starts at 58.03% utilization, not 52%. The synthesized netlist of
ECO 1's sources counts 6,038.2 um2 of cells (flops at their scan twins'
area) and 25,153.0 um2 of macros, 58.03% of the core of 53,751.8 um2 (run
``n1``); 52% would need a core of 59,983 um2, more than the whole slot. The
derivative's floorplan check holds its own figures, the aspect ratio of its
outline and 58% within half a point.

The core is 10.2% smaller than release 1.1's and the macros keep their
area, so the area that they leave falls from 34,727 to 28,599 um2, and the
placed standard cells' share of it rises from 24.1% to about 29.8% (cells
and macros over the core: 56.0% against about 62.7%).

Floorplan
~~~~~~~~~

The plan follows release 1.1's data flow, and only the center column's
width changes. The macros and the pass-through columns fix most of the
width, so the center column gives up the whole 30.67 um.

=================================  ========  ===========  ====================
Column, west to east               Release   Derivative   Holds
=================================  ========  ===========  ====================
pass-through column                12.96     12.96        west stage
west quad                          83.78     83.78        children 0 to 3
center column                      106.22    75.55        output macros,
                                                          egress, combiner,
                                                          lanes
east quad                          83.78     83.78        children 4 to 7
pass-through column                12.96     12.96        east stage
=================================  ========  ===========  ====================

The quads are release 1.1's: in each, two columns of two 33.25 x 84 um
macros face their pin edges into one channel of 17.28 um, read data toward
the quad's middle, write data toward its ends. The first level of the bank
select, ``are_quad_select``, is held in the channel by a region during
global placement, as before, so that only 256 read wires leave each quad.
The quads stand against the pass-through columns, so they are 30.67 um
closer to each other than in release 1.1.

The center column holds the two output macros (16.72 x 84 um) at its north
end, facing the egress channel of 25.92 um between them, under the parent
pins. That leaves 8.09 um on each side of the output macros, 4.09 um of
rows after the halos, against 23.4 um (19.4 um of rows). Below the output
macros the column holds the combiner, with the second level of the select,
and the lanes over its full width of 75.55 um and a height of about
113 um, against 106.22 um. Its placement density rises by the ratio of the
widths, 1.41, unless the lanes spread into the band along the south edge.
The ingress units stay in that band, each near its child's pins; the band
under the quads is 30.6 um high and 83.78 um wide, as before. The read data
of both quads enter the center column at mid-height on M6 in the 40 um
band that the pass-through bus leaves free, as in release 1.1, and cross
one macro column each.

Routing demand in the center column: the derivative puts the same nets in
71% of the width and the same height. The same nets cross a horizontal cut
that is 1.41 times shorter, so the vertical demand per um of width rises
by 1.41 (1.43 over the rows after the halos), on M3, M5 and M7, where M5
also carries the straps every 5.4 um and M7 the clock trunk. The
horizontal demand per um of height stays about the same. Release 1.2's
center column holds 5,585 um2 of standard cells on 16,948 um2 of rows
(33.0%, run h3). The derivative's second layout holds 5,147 um2 on
10,820 um2 (47.6%, run ``n2``), and its global route ended with no
overflow, the last edges over their adjusted capacity at the east quad's
select region, each with free tracks.

Pins
~~~~

``pass_in`` and ``pass_out`` keep release 1.2's shapes, layers (M6),
heights and order on the west and east edges: the floorplan computes their
tracks from the core's height, the M8 straps and the quads' height, which
are release 1.1's, and the floorplan check compares every one of the 1,152
shapes with release 1.1's floorplan, the east ones counted from the east
edge. The child links stay on the south edge in child order, child 0 at
the west end, each child in an eighth of the edge, and the parent port,
AHB-Lite, scan, clocks and resets stay on the north edge in release 1.1's
shares of the edge's length (AHB-Lite 0.27 to 0.36, clocks and resets 0.37
to 0.39, parent 0.40 to 0.60, scan 0.62 to 0.78). They are placed on M5 by
the pin placer, as in release 1.1. The south edge's 1,112 child pins have
34.4 um a child (139 pins, 0.25 um a pin, five M5 tracks), and the north
edge's 267 parent pins 55.1 um (0.21 um a pin); the pin placer keeps two
M5 tracks (0.096 um) between pins at least. Signals use M1 to M7, and M8
and M9 carry power only.

Pass-through hop
~~~~~~~~~~~~~~~~

The hop crosses about 265 um from stage to stage in place of 296 um. Its bits
keep their M6 tracks from pin to pin (the same 1,803 free tracks and the
same keep-offs: 0.23 um of stack and 0.62 um more on each side of every M8
strap, and the 40 um band at mid-die), since the tracks are the pins'
heights. The repeaters stay where every bit's row is free of macros: the
middle of each quad channel (x = 57.87 and 217.17 um) and 2.16 um outside
each output macro (x = 105.46 and 169.59 um). The pieces are then about 52,
48, 64, 48 and 54 um long, against 52, 63, 64, 63 and 54 um. The end pieces
keep their lengths, since each stage and its quad keep their places from
their edge, and the middle piece across the egress and the output macros is
unchanged. Three repeaters (at the channels and the die's middle) would
leave pieces of 80 um, which read about 83 ps at SS on release 1.1's
measured split of an INVx6 piece into stage and wire, over the 80 ps limit,
and an odd count would invert the bit, so the hop keeps four LVT INVx6 and
its INVx8 driver. The latency stays two register
stages.

Power grid
~~~~~~~~~~

The grid is release 1.1's: M1 and M2 rails, M5 straps every 5.4 um, M8
straps every 12.5 um, and M9 straps of 1.6 um at a 25 um pitch for each
rail, counted from the core's west edge, so VDD straps stand at x = 19.94 +
25k um and VSS straps at x = 7.44 + 25k um in die coordinates, as in
release 1.2. The narrower core keeps 11 straps of each rail in place of 12
(VDD up to x = 269.94 um, 3.97 um from the east edge of the die, VSS up to
257.44 um), and the top's grid keeps its pattern over the slot.

Static IR estimate: the block's power is about the same (52.3 mW) in 10%
less area, and the combiner and lanes, the densest current, sit in a column
1.41 times narrower. Release 1.2 read 1.36% VDD and 1.43% VSS. The
derivative with 256x128 SRAMs put the same logic in a column 1.27 times
narrower in the same area and read 1.48% and 1.50%, 8.8% and 4.9% more,
well under the ratio of widths, because most of the drop lies in the M9 and
M8 straps between the feed points. Scaling those rises by the derivative's
step in width (0.41 against 0.27) gives about 1.54% on each rail, and the
power per area, 1.11 times release 1.2's, brings that to about 1.7% per
rail against the 2% limit.

Clock tree
~~~~~~~~~~

The tree is release 1.1's: an SLVT trunk of two levels of four-way cuts
for ``core_clk`` over leaf groups of clock gates and free-register buffers,
routed on M6 and M7, with the macros' gates climbing toward their hold
target, and a root for ``fab_clk``. The narrower die brings the leaves
closer in x, so the trunk's nets are shorter, but three settings come from
the derivative's first layout (run ``n1``). The rows beside the output
macros are 4.1 um wide, so placement left the gates of the four upper
ingress macros 117 to 178 um from their clock pins, whose buffers read up
to 91.6 ps; each of those gates drives its macro alone, so it now stands
beside the buffer at the macro's pin, and the trunk reaches it there. The
gate's enable then travels that far instead, and its setup at SS kept 69.3
to 97.9 ps in run ``n2``, where every macro's clock still led the latest
register by 23 to 55 ps. The
trunk's balance may slow a node only while its estimated transition stays
within 30 ps (the 1 GHz grade's figure), and a trunk branch longer than
80 um takes a repeater. The trunk's share on M6 and M7 is held to 95% at
least, the clock transition to 40 ps at every tree pin, and the core skew to
80 ps.

Read cycle at SS
~~~~~~~~~~~~~~~~

The read path runs from an ingress macro's clock through the first select
level in the quad channel to the lanes' operand registers. The west quad's
channel now stands 79.7 um from the center column's middle, against 95 um,
and the farthest lane about 117 um from it, against 148 um. The budget takes
release 1.2's 430 ps for the wire to the lanes and the second level (the
section "Timing budget at 1,000 ps") and scales it by the farthest lane's
distance, 117.4 over 148.1:

========================================================  =======
Read cycle at the slow corner, ps                         planned
========================================================  =======
SRAM clock to output, 218 x 1.10 x 1.07                   257
first level of the select, in the quad's channel          115
wire to the lanes with repeaters, and the second level    341
operand register setup                                    30
clock skew, macro late against register early             47
uncertainty                                               35
total against 1176.5                                      825
========================================================  =======

The cycle keeps about 350 ps (262 ps if the wire row kept release 1.2's
430 ps), so the select carries no register stage.
The macros have a typical view only, derated by 1.10 for the slow corner
and 1.07 for aging, so every figure that rests on them is an estimate.

Spare cells
~~~~~~~~~~~

The derivative is a new base, so it carries the spare cells of the 1 GHz
grade's method (section "Spare cells and metal-only ECO 2"): the same kit
of 15 gates and two ties (17 cells) a cluster, the 30 um grid and the 25 um reach,
Manhattan from cell centre to cell centre, with a cluster added for every
register beyond the reach less a 3 um margin. The kit's reach rests on each
kind's drive within a 60 ps transition at SS, which does not depend on the
period, and at 850 MHz a path has 176 ps more than at 1 GHz. The core of
269.0 x 199.8 um takes a grid of 9 x 7 clusters before the added ones, so
about 75 clusters, 1,280 cells and 142 um2. The 256x128 derivative's rule
that counts a register left on a macro's halo at the halo's edge is not
needed here: the quads' channels and the pass-through columns are release
1.1's, and every kind was within 22.1 um of every register in run ``n2``.

Estimate
~~~~~~~~

From release 1.2 (run h3): 58,165 placed standard cells, 8,377.1 um2 and
52.27 mW. The derivative adds the spares (about 1,280 cells, 142 um2) and
some trunk repeaters, and its horizontal wires are shorter. The estimate is
about 59,500 cells against the cap of 61,500, about 8,530 um2 against
8,900 um2, and about 52.3 mW against 54.0 mW with release 1.1's macro
power, with setup at SS near release 1.2's +54.9 ps against +35 ps.


Layouts of the mended sources
-----------------------------

Release 1.8 mends three faults of the sources that every delivered
configuration shares: a held row that a change of the mask or a clear let
into the open round, a clear that put the engine out of step with a child
whose place it knew, and the crossings' handshakes after a reset of one side
(sections "Judging a row", "Configuration and status" and "Minimum reset
lengths"). The mend adds registers, a held flag in each ingress and the two
stages of the core-side synchronizer of ``fab_rst_n``, and the spare kit has
no flip-flop (section "Spare kit"). So no metal change can carry it, and
every delivered configuration is laid out anew from the mended sources:

====================================  ==========================  ===============================
Configuration                         Sources                     Layout
====================================  ==========================  ===============================
850 MHz block (``are_top-base2``)     ECO 1's copy with the mend  release 1.1's settings, pins
                                                                  and straps, no spare cells
1 GHz grade (``are_top_1ghz``)        ECO 2's copy, which holds   the grade's settings and spare
                                      ECO 1, ECO 2 and the mend   cells
Derivative with 256x128 SRAMs         the derivative's copy with  the derivative's settings and
                                      the mend                    spare cells
Derivative in a narrower outline      ECO 1's copy with the mend  the derivative's settings and
                                                                  spare cells
====================================  ==========================  ===============================

ECO 1's change is in every copy and ECO 2's in the grade's, so the layout
stages that made releases 1.2 to 1.7 from release 1.1's and the grade's
routed databases are no longer built. Release 1.1's layout is still built
and signed off, since every other configuration takes its pins from its
floorplan and the 850 MHz block's abstract is compared with its abstract.
The 850 MHz block has no spare cells, as release 1.2 had none, and with ECO
1's change and the mend its synthesis has 37,025 cells against release
1.1's 36,451 (run b1).

The second mend (release 1.10) changes the crossings' assertions, which are
simulation only, and the rule for a cleared child (section "Configuration
and status"). Synthesis of its sources gives the netlists of release 1.9
byte for byte, so no configuration is laid out for it.
