Galveston-ARE interface
=======================

This is what a user of ``are_top`` sees at its ports and registers. It is
written so that a testbench can be built from it and from the reference model
alone. How the engine works inside is in :doc:`spec`.


Ports
-----

All ports are synchronous to ``core_clk`` except the AHB-Lite ports, which are
synchronous to ``fab_clk``, and the resets.

====================  =====  =========  ========  ==========================================
Port                  Dir    Width      Clock     Meaning
====================  =====  =========  ========  ==========================================
``core_clk``          in     1                    core clock, 850 MHz (1 GHz for the 1 GHz grade)
``core_rst_n``        in     1          async     core reset, active low
``fab_clk``           in     1                    fabric clock, 250 MHz
``fab_rst_n``         in     1          async     fabric reset, active low
``child_flit_valid``  in     8          core      a flit of child ``c`` on bit ``c``
``child_flit_data``   in     8 x 128    core      flit data, child ``c`` in bits ``128c+127:128c``
``child_flit_slot``   in     8 x 3      core      slot of the flit
``child_flit_row``    in     8 x 5      core      row of the flit
``child_flit_half``   in     8          core      0 for bits 127:0 of the row, 1 for 255:128
``child_credit``      out    8          core      one credit to child ``c`` per cycle high
``parent_valid``      out    1          core      a result row or abort marker is offered
``parent_ready``      in     1          core      the parent accepts it
``parent_data``       out    256        core      result row, or missing mask in bits 7:0
``parent_slot``       out    3          core      slot of the row or marker
``parent_row``        out    5          core      row number, 0 for a marker
``parent_abort``      out    1          core      1 for an abort marker
``ahb_hsel``          in     1          fabric    AHB-Lite slave select
``ahb_haddr``         in     12         fabric    byte address
``ahb_htrans``        in     2          fabric    transfer type
``ahb_hwrite``        in     1          fabric    1 for a write
``ahb_hsize``         in     3          fabric    ignored, every access is a 32-bit word
``ahb_hwdata``        in     32         fabric    write data, in the data phase
``ahb_hready``        in     1          fabric    bus ready
``ahb_hrdata``        out    32         fabric    read data, in the data phase
``ahb_hreadyout``     out    1          fabric    slave ready
``ahb_hresp``         out    1          fabric    0 OKAY, 1 ERROR
``pass_in``           in     576        core      pass-through bus from the west neighbor
``pass_out``          out    576        core      ``pass_in`` two cycles later
``scan_en``           in     1          both      scan shift enable, 0 in operation
``scan_in``           in     24         both      scan chain inputs
``scan_out``          out    24         both      scan chain outputs, low in the RTL
====================  =====  =========  ========  ==========================================


Child links
-----------

A flit is taken at every rising edge of ``core_clk`` at which its
``child_flit_valid`` bit is high. There is no ready signal. A child may send a
flit only while it holds a credit, and each cycle in which its
``child_credit`` bit is high gives it one credit. After a core reset a child
holds no credits. A flit sent without a credit has no defined outcome, and
flits that arrive while the core is in reset are discarded.

A row is sent as its low half and then its high half in consecutive flits of
the child's link (other cycles may pass between them, flits of other rows
may not). Rows of one slot go in ascending order, 0 to 31, and the next round
of that slot starts at row 0. Halves that do not pair are dropped at once with
the child's error bit set: a high half with no low half before it, and a low
half followed either by another low half or by a high half of another slot or
row, and in both cases both flits are dropped.

Credits. The engine gives a child four credits after it is armed and enabled,
and one credit for each flit that leaves its buffer. Credits are given one
per cycle, so the four first credits take four cycles. No credit is given
while the engine is disarmed or disabled or the core is in reset. Credits owed
meanwhile are given afterwards, except across a core reset, which clears
them.

Timing of a row. Let the high half of a row be taken at edge ``n``, with the
child's row register empty. The row is judged in the cycle after edge
``n+1``. If it is accepted and the combiner does not read that child's SRAM
in that cycle, its write completes at edge ``n+2``, and that edge is the one
at which the row counts as accepted (for the timer and for readiness). Each
cycle in which the combiner reads that SRAM delays the write by one cycle. A
held row is judged as if its high half had been taken at the edge at which its
slot's 32nd result row or abort marker is accepted. The two credits of a
written or dropped row appear on ``child_credit`` in the two cycles that
follow the edge at which the row left the buffer, or later if earlier credits
are still being given. A dropped lone half gives its credit back the same way.

Supported rate. With four credits and this loop a link carries at most about
four fifths of its peak rate, which is more than the quarter that a full
group needs.


Parent port
-----------

A transfer happens at each rising edge of ``core_clk`` at which
``parent_valid`` and ``parent_ready`` are both high. While ``parent_valid`` is
high and the transfer has not happened, ``parent_valid`` stays high and
``parent_data``, ``parent_slot``, ``parent_row`` and ``parent_abort`` hold
their values, except at a core reset.

A result row has ``parent_abort`` = 0, the slot and row in ``parent_slot`` and
``parent_row``, and the 256-bit result in ``parent_data``. An abort marker has
``parent_abort`` = 1, the slot in ``parent_slot``, ``parent_row`` = 0, the
missing mask in ``parent_data[7:0]`` and zeros in ``parent_data[255:8]``.

Order. Result rows of a slot leave in ascending row order, and slots leave in
the order in which they were released. Abort markers leave in the order of
their aborts (lowest slot first among aborts of one cycle). The order of a
marker against result rows is free.


Pass-through
------------

``pass_out`` at the edge ``n+2`` equals ``pass_in`` at edge ``n``, always, also
during and after either reset. The two stages are not reset, so ``pass_out``
is unknown for the first two cycles after power-up.


AHB-Lite slave
--------------

A transfer is selected at a rising edge of ``fab_clk`` when ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are all high (NONSEQ or SEQ). The slave
inserts no wait states. Write data is taken in the data phase. Read data is
given in the data phase and reflects every write whose data phase has ended.
``ahb_haddr[1:0]`` and ``ahb_hsize`` are ignored. Addresses outside the map
read as zero, ignore writes and answer OKAY.

While the fabric side is in reset, a selected transfer gets a two-cycle ERROR
response: first ``ahb_hreadyout`` = 0 with ``ahb_hresp`` = 1, then
``ahb_hreadyout`` = 1 with ``ahb_hresp`` = 1. A write in that state changes
nothing. Precisely, if ``fab_rst_n`` is first sampled low at ``fab_clk``
edge ``e0`` and first sampled high again at ``fab_clk`` edge ``e1``, transfers
selected at edges ``e0+2`` to ``e1+1`` get ERROR, and a transfer selected at
``e1+2`` is served normally. A transfer selected at ``e0+1`` or earlier
completes normally, but a write of it may be lost to the reset.

Registers
~~~~~~~~~

=======  ==============  ====  ==============================================================
Offset   Name            Type  Fields
=======  ==============  ====  ==============================================================
0x000    ``ID``          RO    [31:8] 0x415245, [7:0] number of adder lanes
0x004    ``CTRL``        RW    [0] ENABLE. Any write makes the configuration valid.
0x008    ``MASK``        RW    [7:0] child mask, bit ``c`` for child ``c``
0x00C    ``TIMEOUT``     RW    [23:0] time-out limit in core cycles, 0 for none (1 acts as 2
                               in the 1 GHz grade from release 1.4)
0x010    ``CLEAR``       WO    [7:0] children to bring back in the slots where they are
                               lost, [8] clear the status record. Reads as 0.
0x014    ``STATUS``      RO    [0] ARMED, [1] ENABLED (armed and enabled), [2] CFG_VALID,
                               [15:8] LOST (child lost in some slot)
0x018    ``ERRORS``      RO    [7:0] sticky protocol error of child ``c``
0x01C    ``ABORTS``      RO    [15:0] rounds aborted, stops at 0xFFFF
0x020    ``LATE``        RO    [15:0] late rows dropped, stops at 0xFFFF
0x024    ``LAST_ABORT``  RO    [7:0] missing mask and [10:8] slot of the highest of one
                               cycle's aborts, [16] an abort has happened
0x028    ``SLOTS``       RO    [3s+2:3s] state of slot ``s``: 0 IDLE, 1 FILL, 2 READY,
                               3 COMBINE, 4 DRAIN, 5 ABORT
=======  ==============  ====  ==============================================================

Unused bits read as zero. All registers reset with the fabric reset.
``CTRL``, ``MASK`` and ``TIMEOUT`` reset to zero, and ``CFG_VALID`` is clear
until ``CTRL`` is first written.

``STATUS[0]``, ``STATUS[1]``, ``STATUS[15:8]``, ``ERRORS``, ``ABORTS``,
``LATE``, ``LAST_ABORT`` and ``SLOTS`` are a snapshot of the core that is at
most 100 core cycles plus one fabric cycle old when read. A core reset zeroes
all of them, and ``SLOTS`` then reads every slot IDLE. After a fabric reset
they read zero until the first snapshot arrives, at most 100 core cycles after
the ``fab_clk`` edge ``e1+2`` of that reset. ``CFG_VALID`` is the fabric
side's own bit.

``ABORTS`` counts the rounds that time out and ``LATE`` the late rows that
are dropped. Up to eight of either can happen in one core cycle, and they all
count. Both counters stop at 0xFFFF, also when the events of one cycle would
carry them past it, and stay there until a write of ``CLEAR[8]`` or a core
reset zeroes them. A reading of 0xFFFF therefore means 65,535 events or more.
For example, ``ABORTS`` at 0xFFFC with five aborts in one cycle goes to
0xFFFF. Releases 1.0 and 1.1 wrap at 2^16 instead, and there the same case
reads 0x0001.

A write of ``CTRL``, ``MASK``, ``TIMEOUT`` or ``CLEAR`` takes effect in the
core within 100 core cycles after its data phase, as seen at the ports (for
example the first credit after ``CTRL.ENABLE`` = 1), once the configuration
is valid. Both bounds of 100 core cycles hold for a fabric clock from a quarter
of the core clock up to 250 MHz at 850 MHz, and from about 130 MHz up to
250 MHz with the 1 GHz grade. ``TIMEOUT`` and every other count of the core
are in core cycles, so their time follows the grade's clock. Writes of ``CLEAR`` are commands. Bits written before the next
configuration word leaves are merged, so two writes of the same bit closer
together than that act once.

Error bits. ``ERRORS[c]`` is set when child ``c`` sends a lone half, a row of
a slot whose round does not include it (and that is not held), a repeat of
its previous row, or a row out of order. These are the cases of the judging
table in :doc:`spec` that say "error bit". Late rows in order, and rows in order
of a round that is already bad, do not set it.


Slot rounds as seen at the ports
--------------------------------

A round of slot ``s`` opens with the first row of a member that is accepted,
or that is dropped because rows before it were lost. It uses the ``MASK`` and ``TIMEOUT`` that the core
held then. When every member has delivered rows 0 to 31 in order, the 32
result rows of the slot leave on the parent port. ``parent_data`` of row ``r``
holds, for each element, the sum of that element of row ``r`` of the members,
as the reference model computes it: the lowest member's value loaded, then
each higher member's value added with binary32 round to nearest even.

If the round does not complete within ``TIMEOUT`` cycles of its opening or
its last accepted row, one abort marker for the slot leaves instead, with the missing members
in its mask, and ``ABORTS``, ``LAST_ABORT`` and the late and lost state change
as :doc:`spec` describes under "Time-out and abort". The rows of a child that
is one round ahead, and of a child that has only just been added to the mask,
are held (their credits come back late) and then judged in the slot's next
round, whatever ``MASK`` or ``CLEAR`` writes meanwhile.

A lost child stays lost, and every round of its slot aborts with it missing,
until a write of ``CLEAR[c]`` reaches the core, within 100 core cycles of the
end of the write's data phase. The clear acts only in the slots where child
``c`` is lost, and leaves its state in every other slot as it is. The rule
for the cleared child and its software:

* In each slot where child ``c`` is lost, no round may open from the write of
  ``CLEAR`` until 100 core cycles after its data phase: the slot's other
  members start no new round of it in that time, and child ``c`` sends
  nothing of it.
* After that, child ``c`` and the other members start the slot's next round
  at row 0.

A round of the slot that is open at the write, with child ``c`` among its
members, still aborts with child ``c`` in its missing mask, and the rows of
the next round wait until it has. The cycle in which the clear reaches the
core shows at no port, and a round that opens within the 100 cycles expects
child ``c`` only if the clear came first, so such a round can sum rows of
two rounds of the child.

``TIMEOUT`` = 1 is shorter than the engine's own latency: a round can then
abort at the edge before it becomes READY, with an empty missing mask. At
850 MHz (release 1.2) use 2 or more. The 1 GHz grade from release 1.4 (ECO 2)
takes a ``TIMEOUT`` of 1 in the core exactly as 2, so a round there never
aborts before two edges have passed since its opening or its last accepted
row, and an abort marker always names at least one missing member.
``TIMEOUT`` still reads back 1, and 0 still means no limit.


Where requests meet
-------------------

===============================================  ================================================
Meeting                                          Outcome
===============================================  ================================================
Ingress write and combiner read on one           The read goes first. The write waits, at most
ingress SRAM                                     32 cycles (64 with four lanes) for each slot
                                                 queued ahead, and the row's credits come back
                                                 that much later.
Combiner write and egress read on the output     The write goes first. The next result row on the
SRAMs                                            parent port is delayed by the same amount.
Abort marker and result rows                     Order free. Markers keep their own order, and
                                                 rows keep theirs.
Two slots ready in one cycle                     Released and sent lowest slot first.
A row accepted at the expiry edge                The row wins. The slot stays in FILL and the
                                                 timer restarts.
A drop or a held row at the expiry edge          The slot aborts. The dropped row has its effect
                                                 first.
A write of ``MASK`` or ``TIMEOUT`` near a        The round takes either the old or the new value.
slot's opening                                   Within the 100-cycle window the choice is free.
A write of ``CLEAR[c]`` and a row of child       In a slot where child ``c`` is lost, the clear
``c`` in the same core cycle                     wins in the cycle that it reaches the core, and
                                                 that cycle's update by the row is lost. In the
                                                 other slots the clear changes nothing. Seen
                                                 from the bus the order is free.
A write of ``CLEAR[8]`` and aborts or late       The clear wins in the cycle that it reaches the
drops in the same core cycle                     core, and that cycle's events are not counted.
                                                 Seen from the bus the order is free.
Two children open one slot in one cycle          Both rows are accepted, and the round opens once.
A held row and the slot returning to IDLE        The row is judged in the first cycle in which
                                                 the slot is IDLE.
A held row and a write of ``MASK`` or            The row stays held, unjudged, until its slot is
``CLEAR``                                        IDLE.
AHB read after a write of the same register      Returns the written value.
Core reset and a flit, credit or parent          The core reset wins, from the edges that
transfer in the same cycle                       "Minimum reset lengths and restart" gives.
===============================================  ================================================


Minimum reset lengths and restart
---------------------------------

``core_rst_n`` must stay low for at least 4 ``core_clk`` cycles and
``fab_rst_n`` for at least 4 ``fab_clk`` cycles and at least 4 ``core_clk``
cycles, at any ratio of the two clocks, with both clocks running. At
power-up both are asserted together and released only after both have been
low for 4 ``fab_clk`` cycles. If ``core_rst_n`` is first sampled low at
``core_clk`` edge ``e0`` and high again at edge ``e1``, ``child_credit`` and
``parent_valid`` are low from edge ``e0+3`` to edge ``e1+2``, a parent
transfer at edge ``e0+2`` or earlier is a normal one, and every flit taken up
to edge ``e1+1`` is discarded.
After a core reset the engine is disarmed. It arms when a configuration word
with ENABLE = 0 reaches it, and ``STATUS.ARMED`` then reads 1. The restart
sequence is: write ``CTRL`` = 0, wait for ``STATUS.ARMED`` = 1, restart the
children at a common round, write ``CTRL`` = 1. At power-up, write ``MASK``
and ``TIMEOUT`` before the first ``CTRL``. A fabric reset alone leaves the
core's configuration and traffic running, and software must write ``MASK``,
``TIMEOUT`` and ``CTRL`` again before it changes any of them, since a write
of ``CTRL`` alone would send the reset values of the others.
