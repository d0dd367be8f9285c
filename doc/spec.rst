Bream-FTC specification
=======================

Bream-FTC correlates the two directions of an FCIP tunnel on a SAN extension
analyzer. Each tap of the analyzer's capture front end delivers TCP packet
descriptors on ``clk_tap``. We cross each tap into ``clk_core`` through its own
SRAM FIFO, merge the two streams in timestamp order, and pass every header and
SACK block through a scoreboard pipeline that reads and rewrites per-connection
state in SRAM. Events leave on a valid/ready port, and software reads
configuration, status and statistics over AXI4-Lite. The block is one flat
level, ``bream_ftc``, in ASAP7, at about 50,000 cells and 12 two-port SRAMs.
The analyzer carries four copies, one per tapped link.

Ports, registers, descriptor beats and event words are specified in the
Bream-FTC interface document. This document gives the behaviour behind them,
and the floorplan, clocking and budgets of the implementation.

Units
-----

================  ==========================  ==============================================
Unit              Clock                       Job
================  ==========================  ==============================================
``ingress`` (x2)  ``clk_tap`` in,             input register, 64-entry FIFO (data in two
                  ``clk_core`` out            ``fakeregfile_64x64``, type in flops), Gray
                                              pointers, four-entry head buffer
``merge``         ``clk_core``                timestamp ordering, packet framing, error
                                              operations, one operation per cycle
``scoreboard``    ``clk_core``                connection entry read, check, update and
                                              write back, at most two events per operation
``formatter``     ``clk_core``                16-entry event FIFO, output register
``regs``          ``clk_cfg`` (counters in    AXI4-Lite slave, control, status, counters,
                  ``clk_core``)               flow read
``clocking``      each domain                 clock controllers, clock muxes, reset
                                              synchronizers
================  ==========================  ==============================================

The sizing parameter ``HOLES`` (1 to 3) sets the number of hole slots per
direction. The block holds four flow SRAMs and ``2 * HOLES`` hole SRAMs, all
``fakeregfile_128x64``, plus the four ingress SRAMs.

Memories
--------

=============  ======================  =========  ========  ========  =======  ===============================
Group          Macro                   Count      Write     Read      Address  Content
=============  ======================  =========  ========  ========  =======  ===============================
Tap A FIFO     ``fakeregfile_64x64``   2          clk_tap   clk_core  pointer  beat data, bits 63:0 and 127:64
Tap B FIFO     ``fakeregfile_64x64``   2          clk_tap   clk_core  pointer  as tap A
Flow records   ``fakeregfile_128x64``  4          clk_core  clk_core  ``c``    record ``d``, half ``h`` in
                                                                               SRAM ``2d + h``
Hole table     ``fakeregfile_128x64``  2 x HOLES  clk_core  clk_core  ``c``    slot ``k`` of direction ``d`` in
                                                                               SRAM ``d * HOLES + k``
=============  ======================  =========  ========  ========  =======  ===============================

Each macro has separate write and read clocks and ports. Write masks are tied
high, since every write is a whole word. The kit's Verilog models of these
macros have the wrong ports, so we simulate them with our own models. The
kit gives typical Liberty views only and no layout, so every figure below that
rests on the macros (read delay, setup, hold, power, area) is an estimate.
We take a 10% derate on the read delay.

======================  ==============  ====================================
Property                Value           Note
======================  ==============  ====================================
``fakeregfile_64x64``   8.36 x 28.0 um  210 pins on M4 along one long side
``fakeregfile_128x64``  8.36 x 33.6 um  210 pins on M4 along one long side
read delay              218 ps          240 ps with the derate
setup, hold             50 ps, 50 ps    every input, taken at every corner
blocked layers          M1 to M4        M5 to M7 route over the macros
power                   2.0 mW each     abstract model
======================  ==============  ====================================

Descriptors
-----------

The descriptor beat, its type word and the packet rules are given in the
Bream-FTC interface document under "Type word" and "Descriptor beat". The
rules below use its field names (``timestamp``, ``seq``, ``ack``, ``length``,
``left``, ``right``, the flags ``SYN``, ``FIN``, ``RST`` and ``ACK``, the last
bit, and the flow index ``{d, c}``).

Arithmetic
----------

Timestamps are 48-bit counts and wrap. For timestamps ``a`` and ``b``, ``a`` is
*earlier* than ``b`` when ``(b - a) mod 2^48`` lies in ``[1, 2^47 - 1]``. The
front end must keep the two taps' timestamps less than ``2^47`` counts apart.

Sequence and acknowledgment numbers are 32-bit. ``a`` is *before* ``b``
(written ``a < b`` below) when ``(b - a) mod 2^32`` lies in ``[1, 2^31 - 1]``,
and ``a <= b`` means ``a == b`` or ``a < b``. ``a > b`` means ``b < a``. All sums
are taken modulo ``2^32``. Two numbers exactly ``2^31`` apart are neither before
nor after each other, so a rule that needs one of the two does not apply. Two
timestamps exactly ``2^47`` apart are likewise unordered. Of two such heads
tap A's goes first. A time mark exactly ``2^47`` from a head does not let that
head go, so the head can wait for the wait limit.

Merge
-----

The merge issues at most one operation per ``clk_core`` cycle into the
scoreboard. Operations are:

==============  =================================================================
Operation       Source
==============  =================================================================
``HEADER``      a header at a tap's head
``SACK``        a SACK beat of an open packet
``FLOW_READ``   the flow-read command of ``regs``
``ERROR``       a descriptor or ordering error, one event, no state change
==============  =================================================================

Each tap ``X`` has a packet-open flag with the open header's flow index and
timestamp, a time mark (48 bits and a valid flag), and a timed-out flag. Core
reset clears all three flags. Each cycle the merge takes the first action below
that applies. Nothing is issued during the record clear, while ``CTRL.ENABLE``
is 0, or while the formatter has fewer than two unreserved entries.

1. A pending flow read is issued as ``FLOW_READ``.
2. If tap ``X`` has a packet open, only ``X`` may advance. A SACK beat at its
   head is issued as ``SACK`` with the open header's flow index and timestamp,
   and closes the packet when its last bit is 1. A reserved beat is removed
   and issued as ``ERROR`` (descriptor error, reason 2), and the packet stays
   open. A header or heartbeat is *not* removed: an ``ERROR`` (descriptor
   error, reason 3) is issued and the packet is closed, so the beat is
   compared in a later cycle as a free head. With no head, the merge waits.
3. With no packet open, a SACK beat or reserved beat at tap A's head is
   removed and issued as ``ERROR`` (descriptor error, reason 1 or 2). Then the
   same for tap B.
4. Otherwise each head holds a header or heartbeat, or is empty. Tap ``X``
   with head timestamp ``t`` may go when, for the other tap ``Y``, any of the
   following holds:

   - ``Y``'s head holds a header or heartbeat whose timestamp is later than
     ``t``, or equal to ``t`` when ``X`` is tap A;
   - ``Y``'s time mark is valid and strictly later than ``t``;
   - ``Y``'s timed-out flag is set and ``Y``'s head is empty.

   Tap A is tried first. A header that goes is issued as ``HEADER`` and opens
   a packet when its last bit is 0. A heartbeat that goes is removed and no
   operation is issued. Either one sets ``X``'s time mark to ``t``.
5. If some tap has a head and nothing went, the wait counter counts the cycle.
   When the count reaches or passes ``WAIT_LIMIT`` (0 disables the limit), an
   ``ERROR`` (ordering error) is issued for that head and the timed-out flag
   of the tap with the empty head is set, so the head goes in the next cycle.
   A limit written at or below the running count therefore fires in the next
   waiting cycle. If the quiet tap has a packet open, the ordering error also
   closes that packet, because step 2 would otherwise hold the waiting head
   for good. The counter stops at 65,535.

The wait counter clears in every cycle in which step 2, 3 or 4 acts. It holds
in cycles in which the merge could not act at all (``CTRL.ENABLE`` low, the
record clear, no formatter room, or a flow read issued). A tap's timed-out
flag clears when its head fills. A beat fresh from the SRAM takes one cycle
for its compares before it can act, which in sustained traffic costs nothing.
With time marks strictly later, a heartbeat and a header at one timestamp on
tap A and a header at that timestamp on tap B always give A's header first,
whatever the crossing phase.

Because the beats of each tap are in timestamp order, the order issued is the
timestamp order of the two streams with tap A first on a tie, packets kept
whole, except where the wait limit released a head. An error operation comes
ahead of the beat that exposed it, and takes its own formatter reservation.

Heartbeat interval
~~~~~~~~~~~~~~~~~~

An idle tap stops the other tap's headers until its time mark or its next head
passes them. The front end must therefore send a heartbeat on an idle tap at
least every ``WAIT_LIMIT / 2`` ``clk_core`` cycles, in timestamp counts, less
the crossing latency of 12 ``clk_core`` cycles. The default ``WAIT_LIMIT`` is
1024 cycles (about 1.2 us at 850 MHz).

That bound keeps the order. To keep a busy tap at full rate, the interval must
also be at most 48 ``clk_core`` cycles (about 56 ns). A longer interval is
legal, but the busy tap's beats then wait in its FIFO for the idle tap's next
heartbeat, so the FIFO can fill and the busy tap's ready falls. The bound is
derived under "Sizes, budgets and margins".

Connection entry
----------------

Every operation reads the whole entry of connection ``c`` from every
scoreboard SRAM at address ``c``. The entry is two direction records and
``2 * HOLES`` hole slots.

Direction record (128 bits, one per direction ``d``; bits 63:0 in flow SRAM
``2d``, bits 127:64 in flow SRAM ``2d + 1``):

=============  =================  ========================================================
Bits           Field              Meaning
=============  =================  ========================================================
``[31:0]``     ``nxt``            expected sequence, one past the highest byte seen
``[63:32]``    ``sack_high``      highest SACK right edge reported for this data
``[95:64]``    ``cum_ack``        cumulative ACK received for this data
``[96]``       ``learned``        record holds a connection
``[98:97]``    ``dup_count``      duplicate ACKs, saturating at 3
``[104:99]``   ``slot_state``     two bits per hole slot, slot ``k`` at ``[100+2k:99+2k]``
``[112:105]``  ``retx_count``     retransmits and spurious retransmits, saturating
``[120:113]``  ``loss_count``     losses and overflows, saturating
``[127:121]``  ``reorder_count``  reorders, saturating
=============  =================  ========================================================

Slot states are 0 free, 1 gap (seen missing at the tap), 2 reported (a SACK
block shows the receiver missing it) and 3 RTT sample. State bits of slots at
or above ``HOLES`` read as 0 and are written as 0.

Hole slot (64 bits, slot ``k`` of direction ``d`` in hole SRAM
``d * HOLES + k``): a gap or reported hole holds its start in ``[31:0]`` and
its end in ``[63:32]`` (the missing range is ``[start, end)``). An RTT sample
holds the timed segment's end sequence in ``[31:0]`` and the low 32 bits of its
timestamp in ``[63:32]``.

After a core reset every entry is cleared to zero, so no record is learned.

Scoreboard rules
----------------

A header of flow ``{d, c}`` has ``end = seq + length + SYN + FIN``. ``R`` is
record ``d`` with its slots and ``O`` is record ``!d`` with its slots. The
header's data part applies to ``R`` and its ACK part to ``O``. Rules are
listed in priority order and the first that applies is taken. "The lowest free
slot" means the free slot with the lowest ``k``.

RST. A header with RST clears ``learned`` in ``R`` and ``O`` and does nothing
else.

Data part:

D1. ``SYN`` set, or ``R.learned`` clear: ``R`` is loaded with ``nxt = end``,
    ``sack_high = end``, ``cum_ack = seq``, ``learned = 1``, and every other
    field 0, so its slots become free. No event.

D2. ``end == seq`` (no payload, SYN or FIN): no change.

D3. ``seq == R.nxt``: ``R.nxt = end``. If no slot of ``R`` holds an RTT sample
    and a slot is free, the lowest free slot takes the RTT sample
    ``(end, timestamp[31:0])``. No event.

D4. ``seq > R.nxt``: the range ``[R.nxt, seq)`` is missing. The lowest free
    slot, or failing that the RTT slot, becomes a gap ``[R.nxt, seq)``, and a
    loss event ``(a = R.nxt, b = seq)`` is sent. With no free or RTT slot, a
    hole-table overflow event ``(a = R.nxt, b = seq)`` is sent instead. Either
    counts in ``loss_count``. Then ``R.nxt = end``.

D5. ``seq < R.nxt``: the segment is old data. The lowest slot in state gap or
    reported with ``seq < hole.end`` and ``hole.start < end`` is the hit.

    - With a hit in state gap, a reorder event is sent; in state reported, a
      retransmit event. The hole is then freed if ``seq <= start`` and
      ``end >= hole.end``, else its start becomes ``end`` if
      ``seq <= start``, else its end becomes ``seq``.
    - With no hit, a spurious retransmit event if ``end <= R.cum_ack``, else a
      retransmit event.

    Events carry ``(a = seq, b = end)``. If ``end > R.nxt``, ``R.nxt = end``.

ACK part, only when the ACK flag is set and ``O.learned`` is 1:

A1. ``ack > O.cum_ack``: ``O.cum_ack = ack`` and ``O.dup_count = 0``. Every gap
    or reported slot of ``O`` with ``hole.end <= ack`` is freed. An RTT slot
    of ``O`` with ``sample.end <= ack`` is freed and an RTT event is sent with
    ``a = sample.end`` and ``b = timestamp[31:0] - sample.time``.

A2. ``ack == O.cum_ack``, ``end == seq`` and ``length == 0``: ``dup_count``
    counts up to 3. The step from 2 to 3 sends a duplicate-ACK event
    ``(a = ack, b = 3)``.

Otherwise the ACK part changes nothing. The ACK part reads ``O`` as it was
before the data part of the same header, which changes only ``R``.

A SACK operation of flow ``{d, c}`` with block ``[left, right)`` describes data
of direction ``!d``. When ``O.learned`` is 1, ``O.sack_high = right`` if
``right > O.sack_high``, and every gap slot of ``O`` with ``hole.end <= left``
and ``hole.end > O.cum_ack`` becomes reported. A SACK operation sends no event.

A ``FLOW_READ`` operation returns both records of connection ``c`` as the
pipeline sees them and changes nothing. An ``ERROR`` operation changes nothing
and sends its one event. Saturating counters stop at their largest value.

Events
------

The event word, its codes and the order in which events leave are given in
the Bream-FTC interface document under "Event word".

Every operation in flight holds two formatter entries, so the pipeline never
stalls once an operation has issued. When every operation gives two events,
the event port (one event per cycle) limits the block to one operation every
two cycles. Ordinary traffic gives far fewer events than operations.

Event mask (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~

Software can stop events of chosen codes at the source with ``EVENT_MASK``,
so that an RTT event on every header or a retransmit storm does not back up
the event port. The register lies in ``clk_cfg`` beside the other control
registers, and a ``clk_core`` copy beside the formatter takes its value on
every ``clk_core`` edge, as ``CTRL.ENABLE`` is copied for the merge. The copy
has no reset of its own.

The formatter applies the copy at the FIFO's entry. In S4 each event whose
code bit is set is left out, and the events that remain are written in their
order, so that an ACK event whose data event is masked takes the first
entry. A masked event takes no entry, so the free count falls only by the
events written. The merge still reserves two entries for every operation in
flight, and the mask adds nothing to that decision, which is one of the
block's slowest paths. With every code masked the FIFO stays empty, and the
merge issues one operation per cycle even while ``evt_ready`` is low.

The scoreboard's event counts (counters 5 to 13) are taken from S4 before
the mask, so they count every event raised. Counter 4 counts the events
that leave on the port.

A write accepted on a ``clk_cfg`` edge reaches the copy one ``clk_core``
cycle later, and applies to every event that enters the FIFO on the second
``clk_core`` edge after the write's edge or later. An event that enters on
the first ``clk_core`` edge after it still sees the old value. The same holds
for a ``cfg_rst_n`` reset, which clears the register on the edge on which the
``clk_cfg`` domain enters reset. A core reset leaves the register and the
copy as they are.

Pipeline
--------

==========  ==================================================================
Stage       Work
==========  ==================================================================
MG          merge select, operation registered
S0          SRAM read address ``c``, connection compared against S1, S2 and S3
S1          SRAM read data registered
S2          entry select (forwarded or read), rules, new entry, event codes
S3          SRAM write of the new entry, events built
S4          events into the formatter FIFO, masked codes left out (release 1.1)
==========  ==================================================================

The read of an operation in S0 is sampled on the same edge as the write of
the operation three ahead, so the read data never includes it. S2 therefore
takes the entry from the youngest matching source among S3 and two history
registers (the entries written on the last two edges), else from the SRAMs.
The SRAMs' own read-during-write result is never used. An operation's entry
is written back four cycles after the merge issued it.

After a core reset the scoreboard writes zero to all 128 addresses of every
scoreboard SRAM (128 cycles) before the merge issues.

Clocks
------

==========  =========  ===========  ==========================================
Clock       Period     Source       Relation
==========  =========  ===========  ==========================================
clk_core    1.176 ns   PLL          main clock
clk_tap     1.280 ns   front end    asynchronous to clk_core
clk_cfg     2.352 ns   PLL          clk_core / 2, edge-aligned, timed to it
scan_clk    10 ns      tester       test only, asynchronous
==========  =========  ===========  ==========================================

Setup uncertainty is 3% of each period (35.3, 38.4, 70.6 and 300 ps) and hold
uncertainty is 10 ps.

Clock structure
~~~~~~~~~~~~~~~

All four clocks enter at the middle of the south edge. Each functional clock
passes its clock mux (and, for ``clk_core`` and ``clk_tap``, its clock
controller) in a small cluster beside the pins, and one tree per domain is
built from the mux output. ``scan_clk`` has no tree of its own. It reaches the
flops through the three muxes.

==========  ==================================================================
Tree        Sinks
==========  ==================================================================
clk_core    merge, scoreboard, formatter, counters, read side of the ingress
            FIFOs, ``rclk`` of the FIFO SRAMs, both clocks of the scoreboard
            SRAMs
clk_tap     tap input registers, FIFO write side and type arrays, ``wclk`` of
            the FIFO SRAMs
clk_cfg     AXI4-Lite slave and registers
==========  ==================================================================

In the functional mode the clock passes one mux cell ahead of its tree. In
capture the fast clocks also pass the controller's clock gate and the OR that
merges the test clock, which add about 70 ps at SS with SLVT cells (about
100 ps with RVT). The cells from each clock pin to the tree root are SLVT for
that reason, and the tree below the mux is designed for 245 ps at SS. The
functional insertion L is then about 280 ps, and the capture insertion stays
within 350 ps.

The ``clk_core`` and ``clk_cfg`` trees are balanced to each other, because
paths between them are timed in one core period in both directions. Every
SRAM clock pin is kept between 0 and 30 ps ahead of the flops that drive the
SRAM's inputs, which helps the macro's hold without using much of the skew
target. Port registers sit within 60 ps (5% of the period) of their domain's
mean clock arrival.

==============================================================  ================
Target                                                          Value
==============================================================  ================
insertion per clock, controller included, in func and capture   350 ps or less
skew within each domain                                         80 ps or less
skew between ``clk_core`` and ``clk_cfg``                       80 ps or less
SRAM clock pin ahead of its drivers                             0 to 30 ps
==============================================================  ================

A scan chain that passes from one tree to another does so through a lockup
latch, and no chain ends on the first flop of a synchronizer.

Resets
------

Each domain has its own active-low reset port, which may change at any time.
Both of its edges pass a two-flop synchronizer, so the domain enters reset on
the second clock edge after the port falls and leaves it on the second edge
after the port rises. The edge from which each port transfers nothing is given
in the Bream-FTC interface document under "Taps", "Events" and "AXI4-Lite".
Every flop has a synchronous reset or none, and the raw reset reaches no flop
but the synchronizer's first stage. In test mode the synchronizer is bypassed,
so that the tester drives each domain's reset directly.

===============  =========================================================
Reset            Effect when asserted alone
===============  =========================================================
``core_rst_n``   drops the head buffers, the merge state, the operations in
                 flight, the formatter's events and the counters. The FIFOs
                 and their contents are kept. The read pointer passes a beat
                 only when the merge takes it, so the beats left in the head
                 buffers are read again, and a beat is lost only with its
                 operation in flight or its event in the formatter. After
                 the record clear the merge resumes at the beat at each
                 FIFO's read pointer, so a SACK beat there leaves as a
                 descriptor error.
``tap_rst_n``    holds both tap ready outputs low until the handshake below
                 has ended. The FIFO pointers and contents are kept, so every
                 beat that the ports took is kept.
``cfg_rst_n``    returns the registers to their defaults and holds the AXI
                 ready and response valid outputs low. A flow read in
                 progress completes into the core domain and its result is
                 discarded.
===============  =========================================================

The FIFO pointers are cleared by a handshake that the core domain decides.
The tap domain raises a request when its reset is asserted and holds it, and
both ready outputs low, until the core domain answers. If the core domain is
in reset or in the record clear that follows it in a cycle where it sees the
request, it clears its read pointers and its head buffer and answers "clear",
else it answers "keep". The tap domain clears its write pointers on "clear".
The core domain stops FIFO reads while it sees the request and resumes them
after the tap domain has withdrawn it. So both pointers of a FIFO are always
cleared together, also when one reset ends as the other begins.

The core domain decides once per tap reset. It clears the pointers if it is
in reset or in the record clear in any cycle from the one in which it first
sees the request to the one in which it sees that the tap reset has ended, and
keeps them otherwise. The merge pops nothing before the record clear ends, so
a clear in it drops no beat that an operation has used. The record clear
counts because a tap reset that overlaps a minimum core reset is often seen in
the core domain only after that reset has ended, and from power-up both
pointers hold random values that only a clear makes agree.

At the ports, the pointers are cleared when ``core_rst_n`` falls while
``tap_rst_n`` is low, or ``tap_rst_n`` falls while ``core_rst_n`` is low or
within 120 ``clk_core`` cycles after its rise. They are kept when
``core_rst_n`` stays high from 135 ``clk_core`` cycles before the fall of
``tap_rst_n`` until eight ``clk_core`` cycles after its rise. In between,
either outcome is legal, and both pointers of a FIFO always agree. At power-up
the two resets must overlap, so that the first tap reset clears the pointers.

A cleared pointer changes several Gray bits at once, so its synchronized copy
can show a mix of old and new bits for a cycle. The tap domain clears its
write pointer on the edge on which it withdraws its request, and the core
domain resumes FIFO reads three ``clk_core`` cycles after it sees the
withdrawal. By then the synchronized write pointer has settled. A mixed read
pointer on the tap side is harmless, because after a clear the FIFO is empty
and any value read gives an occupancy at or above the true one. The request
itself steps through a two-bit Gray sequence, so the core domain never sees
a mixed request.

A core reset completes an outstanding flow read with ``FLOW_STATUS.DONE`` and
``FLOW_STATUS.ERROR`` set, so the command never stays busy. A flow read
written after a ``cfg_rst_n`` reset waits in the core domain until the read
that the reset discarded has completed, so the merge never holds two.

Minimum lengths, counted in cycles of the running clocks: ``core_rst_n`` 8
``clk_core`` cycles, ``tap_rst_n`` 8 ``clk_tap`` cycles, ``cfg_rst_n`` 8
``clk_cfg`` cycles. Resets asserted together need no longer overlap. The
block is ready for traffic 140 ``clk_core`` cycles after ``core_rst_n``
rises (synchronizer and record clear), and the taps are ready 12 ``clk_tap``
cycles after ``tap_rst_n`` rises. The lengths are derived under "Sizes,
budgets and margins".

Test
----

In each fast domain a plain mux on the static ``test_mode`` selects the
functional clock or the test clock. The test clock is ``scan_clk`` gated by
``scan_en``, ORed with the domain's clock controller output. The controller
is a clock gate on the free-running fast clock that opens for exactly two
pulses after a synchronized fall of ``scan_en`` and stays closed otherwise.
The tester changes ``scan_en`` at a falling edge of ``scan_clk`` (see "Scan
enable timing"). ``clk_cfg``
has the same mux with ``scan_clk`` as its test clock. The controllers' own
flops run on their fast clock and are the only flops outside the chains.

==========  ===========  ========  =======================================
Mode        test_mode    scan_en   Clocks at the flops
==========  ===========  ========  =======================================
func        0            0         clk_core, clk_tap, clk_cfg
shift       1            1         scan_clk on every flop
capture     1            falls     two pulses of clk_core and of clk_tap,
                                   scan_clk in the clk_cfg domain
==========  ===========  ========  =======================================

Sixteen scan chains are stitched by placement. Scan outputs are ANDed with
``test_mode``.

Scan enable timing
~~~~~~~~~~~~~~~~~~

The shift and capture constraints hold ``scan_en`` constant, so its own
timing is given here. The tester changes ``scan_en`` at a falling edge of
``scan_clk`` at the pins, never ahead of it, and all times below count from
that edge. In shift the next rising edge follows 5 ns later. In capture the
tester leaves out the first rising edge after the fall, so the ``clk_cfg``
domain captures 15 ns after it, and raises ``scan_en`` again at a later
falling edge.

A controller's first synchronizer stage takes the fall on the first fast
edge that meets its setup. The fall strobe follows on the second edge, the
window opens on the third, and the gate passes the fourth and fifth edges.
The first pulse therefore comes at least three fast cycles after the fall
reaches the synchronizer (3.53 ns for ``clk_core``, 3.84 ns for ``clk_tap``).
When the fall just misses an edge and the first stage resolves late, the
second pulse comes up to six cycles after it. Paths between ``scan_clk`` and
``clk_core`` are bounded to one core period in capture, so that period must
also pass before the ``clk_cfg`` capture edge.

The test clock gate of each fast domain passes ``scan_clk`` while
``scan_en`` is high. A rise of ``scan_en`` that reached the gate before the
``scan_clk`` fall would pass a short extra pulse into the fast trees.

Every bound keeps 3% of the period for setup uncertainty and 10 ps for hold,
and a bound at a flop also keeps 150 ps for its setup or hold time (the
largest SE setup in the kit's tables is 122 ps). The insertion limit of 350 ps
stands for the latest clock arrival at a synchronizer or flop, and no credit
is taken for the earliest. We hold every SE pin to both fast windows rather
than sort the flops by domain. The ``clk_cfg`` domain's own window, to its
capture edge at 15 ns, is wider than both. In the table, S is the earliest
arrival at the domain's synchronizer, T its fast period, F the latest
``scan_clk`` fall at the gate and R the earliest ``scan_clk`` rise there.

==========  ================  ==================  ==================================
Change      Sink              Window ends at      Arrival bound (ps)
==========  ================  ==================  ==================================
rise        every SE pin      next shift edge     latest 5,000 - 300 - 150 = 4,550
rise, fall  every SE pin      last clock edge     earliest -5,000 + 350 + 10 + 150
                              (-5 ns or before)   = -4,490
fall        every SE pin      first pulse         latest S + 3T - 0.03T - 150 - 350,
                                                  which is S + 2,993 (``clk_core``)
                                                  and S + 3,302 (``clk_tap``)
fall        synchronizer      ``clk_cfg``         latest 15,000 - 300 - 150 - 350
                              capture edge        - 1,176 - 6T, which is 5,968
                                                  (``clk_core``) and 5,344
                                                  (``clk_tap``)
rise        test clock gate   ``scan_clk`` fall   earliest F + 10
rise, fall  test clock gate   next ``scan_clk``   latest R + 5,000 - 300
                              rise
==========  ================  ==================  ==================================

``make scan-enable`` holds the final layout to these bounds with its extracted
parasitics at SS and FF, with the 5% on-chip variation of the constraints.

Floorplan
---------

The block is a strip between the capture front end, on its south edge, and
the trace memory controller, on its north edge. The outline is 5:1 with the
long edges north and south. It is set at RTL freeze from 52% utilization of
cells and macros at the first placement, and fixed from then on. Our
estimate was 21,000 um2, about 325 x 65 um (see "Sizes, budgets and margins").
The first placement (run R02) set the frozen outline: a die of 334.80 x
66.96 um (22,418.2 um2) and a core of 330.48 x 62.64 um (20,701.3 um2), with
a 2.16 um margin so that rows and the M4 pin tracks line up with the macros.

The floorplan follows the data flow. Beats enter on the south edge, cross in
the FIFOs beside their pins, meet in the merge near the middle, and go north
into the scoreboard below the SRAM row. Events leave on the north edge.

* The flow and hole SRAMs form one row flush with the north edge and centred,
  in facing pairs (``MY`` and ``R0``) so that the pin sides of a pair share a
  13.9 um channel. Each SRAM faces the one that is written from the same
  entry registers, which holds the other direction of the same record half or
  hole slot, so the direction swap stays inside the channel. The two record
  pairs lie west, nearest the flow read register, and the two hole pairs east
  of them. The row is 134.3 um wide. The channel width is 10 um plus nine
  steps of the macros' 0.432 um track phase, so that the facing pins keep
  their M5 tracks, and holds a slice of entry logic at the placement density
  of 0.70 (run R06).
* The scoreboard logic is placed below the row and in the channels.
* Each tap's two FIFO SRAMs are a facing pair flush with the south edge, tap A
  centred at a quarter of the width and tap B at three quarters. A pair is
  moved outward where needed so that it clears the north row by at least
  8 um in x, because a north and a south macro stacked at one x (33.6 + 28 um
  plus halos) would close the strip.
* Every macro has a halo of 1 um on its pin side and 2 um elsewhere. The
  channel of a facing pair holds the hold cells and tie cells of its SRAM
  inputs. The outer sides of the row's two end macros keep 10 um more,
  because cells there could reach their channel only over the macro, where
  M6 is the only horizontal layer.
* The cells from each clock port to its tree root, with the clock
  controllers, are placed beside the clock pins before the trees are built.

=====  ========================  ==================================================
Edge   Place                     Pins
=====  ========================  ==================================================
south  beside tap A's FIFO pair  ``tap_a_*`` (145)
south  beside tap B's FIFO pair  ``tap_b_*`` (145)
south  middle                    ``clk_core``, ``clk_tap``, ``clk_cfg``,
                                 ``scan_clk``, ``core_rst_n``, ``tap_rst_n``
north  east of the SRAM row      ``evt_*`` (130)
north  west of the SRAM row      ``axi_*`` (106), ``cfg_rst_n``
west                             ``test_mode``, ``scan_en``, ``scan_in``,
                                 ``scan_out`` (34)
=====  ========================  ==================================================

Pins on the long edges are on M5 and pins on the west edge on M4. A tap's 145
pins at every fourth M5 track take about 28 um, the width of its FIFO pair.
``scan_clk`` enters with the other clocks because it feeds the clock muxes of
all three trees.

Signals route on M1 to M7. The macros block M1 to M4, so nets cross the SRAM
row on M5 to M7.

Power grid
~~~~~~~~~~

===========  ==========  ===================================================
Layer        Direction   Use
===========  ==========  ===================================================
M1, M2       horizontal  rails along the standard cell rows
M5           vertical    straps over the core, and over each SRAM tied to
                         its M4 supply pins
M6           horizontal  straps over the core
M7           none        via stacks only, so that M7 stays free for signals
M8           horizontal  power straps only
M9           vertical    power straps only, which are the block's supply pins
===========  ==========  ===================================================

Static IR drop must stay within 2% of 0.7 V (14 mV) on each rail, with each
SRAM taken at 2.0 mW. The macro power is an estimate from an abstract model.

Sizes, budgets and margins
--------------------------

These derivations use the kit's slow (SS) corner unless noted. Figures that
rest on the SRAM views are estimates.

Throughput
~~~~~~~~~~

A minimum 200GbE frame is 64 bytes, and with preamble and interframe gap it
takes 84 bytes (672 bits) on the wire. One tap then carries at most 297.6 M
packets/s, and both taps 595 M/s. Such a packet is one header, so the merge
needs 595 M operations/s against its 850 M/s, which is 0.70 operation per
core cycle. The workload run measures operations per core cycle while both
taps have beats waiting, and must reach 0.99.

Packets that carry SACK blocks can exceed the rate. A pure ACK with one SACK
block is a 70-byte frame (90 bytes on the wire) and two operations, so both
taps at line rate would ask for 1,111 M/s. The FIFOs then fill and the ready
outputs fall until the burst ends. In TCP the SACK rate of one direction
follows the data rate of the other, which is far lower (16 M segments/s at
200 Gb/s and 1,500 bytes), so we accept this.

Ingress FIFO and heartbeat interval
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat reaches the head of the merge about 12 ``clk_core`` cycles after it was
accepted (input register, SRAM write, write pointer through two synchronizer
flops, head refill). The read pointer takes about 4 ``clk_tap`` cycles back to
the ready register. At one beat per ``clk_tap`` cycle (0.92 beat per core
cycle) this round trip holds about 16 beats, so a shallower FIFO would drop
ready even with the merge keeping up. We use 64 entries, the depth of the
kit's 64-bit two-port macro, and the rest of the depth covers a wait for the
other tap's time.

When one tap is idle, a beat of the busy tap waits for the idle tap's next
heartbeat, at most the interval ``H`` plus the crossing latency. The FIFO
holds those beats when 0.92 (H + 12 + 4) is at most 64, which gives ``H`` up
to 53 core cycles. We state 48 cycles (about 56 ns) for margin. Each heartbeat
takes one merge cycle, so this costs about 2% of the merge. At the minimum-
size packet rate alone (0.35 beat per core cycle) ``H`` could reach about 165
cycles.

The order bound is ``WAIT_LIMIT / 2`` less the crossing latency, so a head
that arrives just after a heartbeat is still passed by the next heartbeat
before the wait counter expires.

Head buffer
~~~~~~~~~~~

A slot freed by the merge is refilled after four cycles (read pointer
update, SRAM read, data register, early compare). One tap alone must issue
every cycle, so it needs four entries. With three, a tap would lose one cycle
in four.

Formatter
~~~~~~~~~

Every operation in flight holds two entries. An operation is in flight from
the MG register until it leaves S4, which is six operations at full rate, or
12 entries. The operation being issued needs two more, and two are left for
events waiting at the port while ``evt_ready`` is low, which gives 16. With 8
entries the block would reach only about 0.55 operation per cycle.

Record bits and HOLES
~~~~~~~~~~~~~~~~~~~~~

==================================================  ====
Field                                               Bits
==================================================  ====
``nxt``, ``sack_high``, ``cum_ack``                 96
``learned``                                         1
``dup_count``                                       2
``slot_state`` (two bits for each of three slots)   6
``retx_count``, ``loss_count``, ``reorder_count``   23
Total                                               128
==================================================  ====

The slot field is sized for the largest ``HOLES``. The block holds four
flow SRAMs, ``2 * HOLES`` hole SRAMs and four FIFO SRAMs, which is 10, 12 or
14 SRAMs for ``HOLES`` of 1, 2 or 3. Every operation reads all scoreboard
SRAMs at once, so throughput is the same across that range. ``HOLES`` is set
after the first synthesis to the value that comes nearest 50,000 cells.

Port budgets
~~~~~~~~~~~~

Port delays are relative to each clock at its pin, so the insertion L counts
against outputs and helps input setup. We design for a functional L of about
280 ps and take 350 ps, the capture insertion, in every output and hold
budget. Clock arrivals carry the 5% OCV derate.

============================  ====================================  ==============================
Path                          Limit (ps)                            Room
============================  ====================================  ==============================
tap inputs to first flop      1280 - 510 - 38 + 0.95 L              about 1,000 ps at L = 280 ps
tap input hold                delay of at least 1.05 L + 20 - 60    327 ps of padding on 288 pins
tap ready out                 1.05 L + clock-to-Q + wire, at most   299 ps after the clock
                              1280 - 575 - 38 = 667
``evt_data``, ``evt_valid``   1.05 L + clock-to-Q + wire, at most   243 ps after the clock
                              1176 - 530 - 35 = 611
``evt_ready`` in              1176 - 470 - 35 + 0.95 L              about 940 ps
AXI out                       1.05 L + clock-to-Q + wire, at most   738 ps after the clock
                              2352 - 1175 - 71 = 1106
AXI in                        2352 - 1175 - 71 + 0.95 L             about 1,370 ps
``clk_core`` to ``clk_cfg``   1176 - 35 - skew, both ways           one core period
============================  ====================================  ==============================

A flop's clock-to-Q is about 100 ps at SS, so ``evt_data`` comes straight
from the formatter's output register, placed beside the event pins. The tap
input hold padding is about 1,500 delay cells. Both hold figures shrink at
FF roughly as the clock does.

SRAM timing
~~~~~~~~~~~

The read path from the macro to the S1 register has
``1176 - 240 - 35 - setup``, about 875 ps, for its wire (an estimate from the
typical read delay with the 10% derate). The lead of the SRAM clock adds to
this.

Each macro input needs 50 ps of hold at every corner, since the views are
typical only, so the figures below are estimates. A clock lead made at SS
shrinks by about 1.7 times at FF (the kit's buffers shrink by about 1.9 times,
wires less). A lead of 30 ps at SS is then about 18 ps at FF, and a driver
with a clock-to-Q of about 47 ps at FF leaves the input within a few
picoseconds of its hold. A larger lead would use most of the 80 ps skew
target, so we keep the lead within 30 ps and budget one or two hold cells on
each of the 952 SRAM inputs (about 1,500 cells, in the pair channels).

Reset lengths
~~~~~~~~~~~~~

Both edges of a reset port pass the two synchronizer flops, so a domain is in
reset from the third edge of its clock after the fall through the second edge
after the rise, as many edges as the port was low. Every flop takes its reset
within the first two of these edges, so eight cycles of ``core_rst_n`` leave
a wide margin.

A tap reset may begin while the core domain still holds the answer to the one
before. The tap domain changes its request state on the third ``clk_tap``
edge after the fall, or on the fourth if it had already withdrawn its request.
The core domain withdraws its answer on its third edge after that, within
3 x 1.176 = 3.5 ns (2.8 ``clk_tap`` cycles), and the tap domain sees the
withdrawal on its second edge after it, the eighth after the fall at the
latest. Eight cycles of ``tap_rst_n`` keep the domain in reset through the
tenth edge, so ready after the rise does not wait for an old answer.

After the rise the tap domain leaves reset on the second ``clk_tap`` edge and
marks the reset over on the third. The core domain sees this on its second
edge, decides on the third and answers on the fourth, within 4 x 1.176 =
4.7 ns (3.7 ``clk_tap`` cycles). The tap domain sees the answer on its second
edge after it and withdraws the request on the third, which is the ninth edge
after the rise at the latest. Ready rises on that edge after "keep" and on the
next after "clear", so a beat is taken by the eleventh edge, within the 12
cycles stated.

The clear and keep conditions do not depend on the length of ``core_rst_n``,
because the record clear after it counts as reset. They come from three
figures:

* the core domain acts on the request at most 3 x 1.28 + 3 x 1.176 = 7.4 ns
  (6.3 core cycles) after ``tap_rst_n`` falls, or one ``clk_tap`` cycle
  later when the tap's previous handshake is still ending;
* the record clear ends 130 to 131 cycles after ``core_rst_n`` rises;
* the core domain takes the end of the tap reset into its decision at most
  7.4 ns after ``tap_rst_n`` rises.

The record clear takes 128 cycles after the release, so the block is ready
for traffic 140 cycles after ``core_rst_n`` rises.

Eight ``clk_cfg`` cycles of ``cfg_rst_n`` are 16 core cycles, which is ample
for the core side of the registers to see the reset on the timed path.

Cell and area estimate
~~~~~~~~~~~~~~~~~~~~~~

The first synthesis replaces these figures.

========================  ======
Unit (``HOLES`` = 2)      Cells
========================  ======
ingress (both taps)       9,000
merge                     2,500
scoreboard                19,000
formatter                 5,000
regs and counters         6,000
clocking, resets, scan    1,000
repair and hold cells     7,500
Total                     50,000
========================  ======

The repair and hold cells are 1,500 delay cells on the tap inputs, 1,500 on
the SRAM inputs, 2,000 for scan shift hold and 2,500 for timing repair.

At an average of 0.155 um2 per cell the cells take about 7,750 um2. The
twelve macros take 3,180 um2. At 52% utilization the core is about
21,000 um2, or 325 x 65 um at 5:1. The north row is then 119 um wide, four
pairs of 26.7 um with 4 um between pairs, and each FIFO pair clears it by
8.4 um at a quarter and three quarters. The strip's height leaves 29 um below
the row for the scoreboard logic.

Speed grade at 1.0 GHz
----------------------

The 1.0 GHz grade is release 1.1's function with ``clk_core`` at 1.000 ns,
closed in the same outline and with the same pins, so that it fits the same
channel of the top. One scoreboard operation per core cycle then gives
1.0 G operations/s. It is a new implementation from synthesis to GDS with its
own sign-off configuration (``signoff/bream_ftc_1g.toml``) and the
specification's limits of the grade (``signoff/bream_ftc_1g.limits.toml``).
The grade's copy of the sources is release 1.1's, and its constraints are the
release's files with the periods and budgets below (``grade/constraints.patch``).
Releases 1.0 and 1.1 build as before.

What stays
~~~~~~~~~~

* The function and every cycle of it: release 1.1's RTL, ``HOLES`` = 2,
  12 SRAMs, the pipeline, every count in cycles of its own clock (record clear,
  reset lengths, ready after reset, heartbeat interval, ``WAIT_LIMIT``).
* The outline (334.80 x 66.96 um), the pin positions and layers, and M8 and M9
  for power.
* The scan chain definition format and the test protocol. ``scan_clk`` stays
  at 10 ns, and the capture pulses come at the functional period.
* The targets: insertion at most 350 ps per clock, skew at most 80 ps within
  each domain and between ``clk_core`` and ``clk_cfg``, SLVT at most 35% of
  cells, ``ops_per_cycle`` at least 0.99, setup and hold in every mode at SS
  with 5% OCV and hold at FF.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

==========  ==========  ==========  =====================================
Clock       850 MHz     1.0 GHz     Setup uncertainty at 1.0 GHz
==========  ==========  ==========  =====================================
clk_core    1.176 ns    1.000 ns    30 ps
clk_cfg     2.352 ns    2.000 ns    60 ps, core/2 with rising edges aligned
clk_tap     1.280 ns    1.280 ns    38.4 ps
scan_clk    10 ns       10 ns       300 ps
==========  ==========  ==========  =====================================

Hold uncertainty stays 10 ps. Port registers of ``clk_core`` sit within 50 ps
(5% of the period) of its mean clock arrival. The top keeps the same share of
each period on the ports. The room below is worked as under "Port budgets",
with the insertion L at 350 ps in output budgets and at about 280 ps for the
inputs.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Path
     - Delay at 850 MHz
     - Delay at 1.0 GHz
     - Room at 1.0 GHz
   * - ``evt_data``, ``evt_valid`` out
     - 530 ps
     - 450 ps
     - 1000 - 450 - 30 = 520 ps, which leaves 153 ps after the clock
   * - ``evt_ready`` in
     - 470 ps
     - 400 ps
     - 1000 - 400 - 30 + 0.95 L, about 840 ps
   * - AXI out
     - 1175 ps
     - 1000 ps
     - 2000 - 1000 - 60 = 940 ps, which leaves 572 ps after the clock
   * - AXI in
     - 1175 ps
     - 1000 ps
     - 2000 - 1000 - 60 + 0.95 L, about 1,200 ps
   * - Tap ports
     - unchanged
     - unchanged
     - as at 850 MHz
   * - ``clk_core`` to ``clk_cfg``
     - 1176 ps
     - 1000 ps
     - 1000 - 30 - skew, both ways
   * - SRAM read to S1
     - 
     - 
     - 1000 - 240 - 30 - setup, about 700 ps for the wire

The event outputs lose 91 ps of their share (520 against 611 ps), while the
clock insertion does not shrink. At 850 MHz ``evt_valid`` had 99.5 ps of port
slack (run R14), so its path took 511.5 ps with the release's tree. The same
path leaves about +8 ps at 1.0 GHz in func, and the capture tree, about 15 ps
later, leaves about -8 ps. The event output registers are therefore placed
and clocked for a clock arrival of about 280 ps or less at SS in func and
capture (1.05 x 280 = 294 ps, which leaves 226 ps for clock-to-output and
wire). ``evt_valid``'s register drives its port alone, and fast cells are
allowed on these paths.

About 100 ps must come out of the worst data paths. At 850 MHz they take about
1,070 ps (scoreboard ``s2_seq`` and ``history1`` into ``s3_entry``, and the
merge's stall path from the formatter's free count), and 970 ps is available
at 1.0 GHz. Synthesis at the grade's period mapped these cones again, 94 to
186 ps shorter without wires, and in the grade's routed layout they take 862
to 884 ps (run R23).

Derived figures at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure above that rests on a period or on a ratio of periods is worked
again here. T is the core period and the tap period is 1.28 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 26 26 20

   * - Figure
     - 850 MHz
     - 1.0 GHz
     - Stated value
   * - Request arrival in the core domain
     - 3 x 1.28 + 3 x 1.176 = 7.4 ns, 6.3 core cycles
     - 3 x 1.28 + 3 x 1.0 = 6.8 ns, 6.8 core cycles
     - 
   * - Held answer withdrawn in a tap reset
     - 3 x 1.176 = 2.8 ``clk_tap`` cycles after the request, eighth edge
     - 3 x 1.0 = 2.3 ``clk_tap`` cycles after the request, eighth edge
     - 8 ``clk_tap`` cycles, in reset through the tenth edge
   * - Tap ready after ``tap_rst_n`` rises
     - answer 4 x 1.176 = 3.7 ``clk_tap`` cycles after the tap marks the
       reset over, ninth edge (tenth after a clear)
     - answer 4 x 1.0 = 3.1 ``clk_tap`` cycles after the tap marks the reset
       over, ninth edge (tenth after a clear)
     - 12 ``clk_tap`` cycles
   * - ``core_rst_n`` minimum
     - 8 cycles (9.4 ns)
     - 8 cycles (8.0 ns)
     - 8 cycles
   * - ``cfg_rst_n`` minimum
     - 8 ``clk_cfg`` cycles, 16 core cycles
     - 8 ``clk_cfg`` cycles, 16 core cycles
     - 8 cycles
   * - Clear window after the core reset's rise
     - 127 T - 4 x 1.28 ns = 122.6 cycles
     - 127 T - 4 x 1.28 ns = 121.9 cycles
     - 120 cycles
   * - Keep window before the tap reset's fall
     - 131 cycles
     - 131 cycles
     - 135 cycles
   * - Keep window after the tap reset's rise
     - 3 x 1.28 + 3 T = 7.4 ns, 6.3 cycles
     - 3 x 1.28 + 3 T = 6.8 ns, 6.8 cycles
     - 8 cycles
   * - Ready for traffic after ``core_rst_n`` rises
     - 140 cycles (165 ns)
     - 140 cycles (140 ns)
     - 140 cycles
   * - First capture pulse after the synchronizer sees the fall
     - 3 T = 3.53 ns
     - 3 T = 3.00 ns
     - three cycles
   * - FIFO round trip
     - 12 + 4 cycles, about 16 beats
     - 12 + 5.1 core cycles, 13 beats
     - 64 entries
   * - Heartbeat bound for full rate
     - 53 cycles
     - 64 / 0.78 - 17.1 = 65 cycles
     - 48 cycles
   * - Order bound of the heartbeat
     - ``WAIT_LIMIT / 2`` - 12 = 500 cycles (588 ns)
     - 500 cycles (500 ns)
     - 

The reset handshake keeps its margins. A held answer is withdrawn by the
eighth ``clk_tap`` edge of a minimum tap reset, which stays in reset through
the tenth, and ready rises by the ninth edge after the release (the tenth
after a clear) at both periods. The clear window comes from the end of the
record clear at the earliest, two cycles and 128 cycles after the rise
(130 T), less the latest arrival of the request (4 x 1.28 ns + 3 T, with the
tap's previous handshake still ending). The keep window before the fall comes
from the end of the record clear at the latest (131 T). The keep window after
the rise covers the tap's release synchronizer and the crossing of the end of
the tap reset into the core domain. The stated windows of 120, 135 and 8
cycles therefore hold at both periods, and the testbench's boundary sweeps
use the same cycle counts.

A beat per ``clk_tap`` cycle is 0.92 beat per core cycle at 850 MHz and 0.78
at 1.0 GHz, so the 64-entry FIFO and the heartbeat interval of 48 core cycles
have more margin at the grade. In time the interval is 48 ns at the grade
(37 ``clk_tap`` cycles), where it was 56 ns. Both taps at one beat per
``clk_tap`` cycle offer 1.56 beats per core cycle at 1.0 GHz, more than the
merge takes, so the saturated workload still has beats waiting in every cycle.
The head buffer's four entries and the formatter's 16 are counted in core
cycles and do not change.

A core reset loses, from each tap, only beats whose operations are in flight
or whose events wait in the formatter, because the beats in the head buffer
and in the read in progress are read again. The testbench allows each reset
28 beats, which is what the head buffer, the read in progress, the operations
in flight and the formatter hold together and more than a reset can lose. The
count is made in core cycles and holds at both periods. A tap that sends no
event between two core resets has its lost beats in both resets' windows, so
the testbench charges each lost beat to one of the resets that held it and
requires a charge within 28 for every reset.

Scan enable windows
~~~~~~~~~~~~~~~~~~~

The windows of "Scan enable timing" at T = 1.000 ns:

==========  ================  ==========================================
Change      Sink              Arrival bound at 1.0 GHz (ps)
==========  ================  ==========================================
rise        every SE pin      latest 4,550, as at 850 MHz
rise, fall  every SE pin      earliest -4,490, as at 850 MHz
fall        every SE pin      latest S + 3T - 0.03T - 150 - 350, which
                              is S + 2,470 (``clk_core``) and S + 3,302
                              (``clk_tap``)
fall        synchronizer      latest 15,000 - 300 - 150 - 350 - 1,000 -
                              6T, which is 7,200 (``clk_core``) and
                              5,520 (``clk_tap``)
==========  ================  ==========================================

The ``clk_core`` window of the SE pins shrinks by 523 ps, and ``make
scan-enable`` holds the grade's layout to these bounds with the grade's
period.

Placed timing margin
~~~~~~~~~~~~~~~~~~~~

``make mode-timing`` reads setup by mode and clock on the placed layout, with the planned clock
latency and placement parasitics, and allows each clock to miss by 5% of the core period, because
the clock tree, the hold cells and the repair after the tree still move the figure by that much.
At 1.000 ns the margin is 50 ps (59 ps at 1.176 ns), and ``make grade-mode-timing`` runs the check
with it.

Static drop and hold
~~~~~~~~~~~~~~~~~~~~

Each SRAM is taken at 2.35 mW, the 850 MHz estimate of 2.0 mW scaled to the
access rate. Release 1.1 left the top 0.65% on ``VDD`` and 0.78% on ``VSS`` at
143.8 mA a rail. At about 17% more current (the SRAMs at 2.35 mW and the
``clk_core`` logic scaled by 1.176) a top grid built to those shares drops
about 0.76% and 0.91%, which leaves the block 1.24% and 1.09%. The tighter
rail sets the block's limit at 1.0% per rail, rounded down. The first limit
of 1.2% took the top's share from ``VDD`` alone (review row DV-01). At
850 MHz the block read 1.35%, almost all of it on the path into the SRAMs, so
the grid over and around the SRAMs must be strengthened.

Faster cells cost hold. SDFHx1's clock-to-output at FF is 54.1 ps in RVT,
45.0 ps in LVT and 39.2 ps in SLVT, so a swap from RVT takes 9 to 15 ps from
every hold path that the flop launches. The ``s3_entry`` registers drive the
scoreboard SRAM write inputs, which hold within a few picoseconds of the
macro's 50 ps at FF, and the worst shift hold path at 850 MHz (``ev0_data[43]``
to a formatter scan input, +11.7 ps at FF in run R14) has no cell between its
flops. SLVT therefore goes on the logic of the critical cones. A register that
drives an SRAM input or a scan link keeps its threshold unless its hold cells
are budgeted, and FF hold is read again after each threshold change.

Derivative with three open holes per flow
-----------------------------------------

The derivative is release 1.1's function at 850 MHz with ``HOLES`` = 3, the
top of the accepted range. Each direction of a connection then keeps up to
three open holes, or two holes and an RTT sample. The block holds four flow
SRAMs, six hole SRAMs and four FIFO SRAMs, 14 in all, in an outline of its
own. It has its own sign-off configuration (``signoff/bream_ftc_holes3.toml``)
and the specification's limits of the derivative
(``signoff/bream_ftc_holes3.limits.toml``). Its copy of the sources is release
1.1's with ``HOLES`` set to 3 in the RTL (``holes3/rtl.patch``) and in the
testbench and its reference model (``holes3/tb.patch``). It is built in
``build/holes3`` with the flow settings of ``holes3/config.mk``. The releases
and the 1.0 GHz grade build as before.

What stays
~~~~~~~~~~

* Release 1.1's RTL with the parameter at 3, and every cycle of it: the
  pipeline, the record clear, the reset lengths, ready after reset, the
  heartbeat interval and ``WAIT_LIMIT``.
* The throughput. Every operation reads all scoreboard SRAMs at once, so the
  block takes one operation per core cycle at any ``HOLES``, and
  ``ops_per_cycle`` must still reach 0.99.
* The clocks and their periods, the three modes, the uncertainty, the port
  budgets, both clock controllers, the 16 scan chains and the test protocol.
* The ports, on the same edges and in the same order along each edge as in
  release 1.1 (``holes3/pin_order.txt``, written from release 1.1's final
  layout). Their positions follow the new outline.
* The targets: setup and hold in every mode at SS with 5% OCV and hold at FF,
  insertion at most 350 ps per clock, skew at most 80 ps within each domain
  and between ``clk_core`` and ``clk_cfg``, and SLVT at most 35% of cells.

What changes
~~~~~~~~~~~~

=========================  ========================  ============================
Item                       Release 1.1               Derivative
=========================  ========================  ============================
``HOLES``                  2                         3
SRAMs (flow, hole, FIFO)   12 (4, 4, 4)              14 (4, 6, 4)
Die                        334.80 x 66.96 um         356.40 x 71.28 um
Core                       330.48 x 62.64 um         352.08 x 66.96 um
North row                  four pairs, 134.3 um      five pairs, 169.28 um
Power grid                 the release's             the 1.0 GHz grade's
Cell ceiling               100,000                   116,000
Static drop limit          2.0% for the block        1.0% per rail
=========================  ========================  ============================

Synthesis
~~~~~~~~~

The derivative's copy was synthesized flat at the releases' constraints in
run R24.

======================  ===========  ===========  ===========
Figure                  Release 1.1  R01 trial    R24
======================  ===========  ===========  ===========
``HOLES``               2            3            3
Cells                   44,490       50,327       48,265
Registers               10,512       11,017       11,036
Area with macros (um2)  9,607        10,825       10,691
======================  ===========  ===========  ===========

R24 has 3,775 cells (8.5%) and 524 registers more than release 1.1. R01's
trial was made with the first RTL and no register-keeping policy, so its
figures are not comparable. The synthesis tool's own estimate with ideal
clocks is -107.7 ps (``s2_end`` to ``s3_data_code``), before any repair.

By unit, from a synthesis of R24 that keeps the units apart (its total is
51,820 cells, 7.4% above the flat run):

==============  ======  =========  =====
Unit            Cells   Registers  SRAMs
==============  ======  =========  =====
ingress A       6,333   1,789      2
ingress B       6,344   1,789      2
merge           2,719   381        0
scoreboard      22,453  3,455      10
formatter       8,202   2,200      0
stats           4,935   1,330      0
regs            769     76         0
clocking        44      16         0
top level       21      0          0
Total           51,820  11,036     14
==============  ======  =========  =====

The clocking unit also holds two clock gates, which are not counted as
registers.

Outline
~~~~~~~

The outline is derived from the first placement of the frozen RTL. It keeps
the release's 2.16 um margin, and both sides of the die are multiples of
2.16 um. In R24 the cells, taps and macros took 51.3% of a 23,575 um2 core,
which is 12,094 um2. At 52% the core would need 23,258 um2, and the nearest
5:1 outlines on the grid lie either side of it:

=================  ==================  ==========  ===========
Die (um)           Core (um)           Core (um2)  Utilization
=================  ==================  ==========  ===========
345.6 x 69.12      341.28 x 64.80      22,115      54.7%
356.4 x 71.28      352.08 x 66.96      23,575      51.3%
=================  ==================  ==========  ===========

The larger outline is nearer 52% and is kept, as a goal on ``die_area_um2``
(25,404.2 um2) in the derivative's sign-off configuration. The placed design
holds 57,861 cells with its 3,925 taps (R25), against the ceiling of 116,000,
which is twice the estimate of about 58,000 cells as placed at ``HOLES`` = 3
(run R01).

North row
~~~~~~~~~

The ten scoreboard SRAMs (``fakeregfile_128x64``, 8.36 x 33.6 um) form five
facing pairs with 13.888 um channels, and the 2 um halos leave 4 um between
pairs. The row is 5 x (2 x 8.36 + 13.888) + 4 x 4 = 169.04 um wide. Each pair
starts on the macros' M5 track phase, so in R24 the row runs from x = 93.474
to 262.754 um (169.28 um).

===============  ======  ===========================================
Pair from west   SRAMs   Content of both directions
===============  ======  ===========================================
1                0, 2    flow record, bits 63:0
2                1, 3    flow record, bits 127:64
3                4, 7    hole slot 0
4                5, 8    hole slot 1
5                6, 9    hole slot 2
===============  ======  ===========================================

Each SRAM faces the one written from the same entry registers, which holds
the other direction of the same record half or hole slot, and the floorplan
check holds the layout to this. The record pairs lie west, nearest the merge
(placed at about x = 126 um in R24) and the flow read path. The three hole
pairs lie side by side, because the slot compares and picks in S2 read all
three slots of both directions. The S2 entry registers (``s2_ram``,
``history1``, ``history2`` and ``s3_entry``) are placed at the row's middle,
at x = 175 to 180 um in R24. Their paths to the SRAM pins at the ends of the
row are about 85 um long each way with five pairs, against about 67 um with
the release's four.

FIFO pairs
~~~~~~~~~~

A FIFO pair is 2 x 8.36 + 13.888 = 30.608 um wide. Centred at a quarter of the
core's width (x = 90.18 um), tap A's pair would reach x = 105.5 um and overlap
the row, which starts at 93.474 um. Each pair is therefore placed from the
rule that its inner edge lies at least 8 um outside the row's 2 um halo in x.
The flow places it 10.5 um from the row's macros, which leaves room for the
snap to the macros' 0.432 um track phase. In R25 the inner edges lie
10.432 um from the row's macros, 8.432 um outside the halo, and the centres
67.7 um and 67.9 um from the ends of the die. The tap pins stay centred on
their pair.

Supply current and static drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We estimate the current from release 1.1's workload power (run R10), with two
more SRAMs at the specification's 2.0 mW plus their Liberty power, and the
logic at about 12% more.

=====================================  ================  ================
Part                                   Release 1.1 (mW)  Derivative (mW)
=====================================  ================  ================
clock network and logic                20.7              about 23.2
SRAMs, from their abstract Liberty     55.9              about 65.2
SRAMs, the specification's estimate    24.0              28.0
total                                  100.7             about 116
current per rail at 0.7 V              143.8 mA          about 166 mA
=====================================  ================  ================

The drops of the block and of the top add, and together they must stay
within the specification's 2% on each rail. Release 1.1 left the top 0.65%
on ``VDD`` and 0.78% on ``VSS`` at 143.8 mA. A top grid built to those shares
drops more in proportion to the current.

=====  ===============  ============================  ==============
Rail   Top at 143.8 mA  Top at 166 mA                 Left for block
=====  ===============  ============================  ==============
VDD    0.65%            0.65 x 166 / 143.8 = 0.75%    1.25%
VSS    0.78%            0.78 x 166 / 143.8 = 0.90%    1.10%
=====  ===============  ============================  ==============

The tighter rail sets the block's limit at 1.0% per rail, rounded down. The
grid starts from the 1.0 GHz grade's, with M9 straps at 10.8 um and the
register files' M5 straps at 0.81 um. These figures rest on the SRAM power
estimate and are estimates too.

Open holes in three slots
~~~~~~~~~~~~~~~~~~~~~~~~~

The rules of "Scoreboard rules" apply unchanged, and the table gives their
outcome for the slots of one direction at ``HOLES`` = 3. The slots are listed
in the order 0, 1, 2, with ``F`` for a free slot, ``H`` for a gap or reported
hole, ``S`` for the RTT sample and ``x`` for any state. A free slot is always
taken lowest first, by a sample and by a gap alike.

==============  ========================  =============================================
Slots           Arriving operation        Outcome
==============  ========================  =============================================
``F F F``       in-order segment (D3)     slot 0 takes the sample
no ``S``,       in-order segment          the lowest free slot takes the sample, for
some ``F``                                example slot 2 of ``H H F`` and slot 1 of
                                          ``H F H``
one ``S``       in-order segment          no new sample, and the one held is kept
``H H H``       in-order segment          no sample is taken and no event is sent,
                                          and ``nxt`` advances
some ``F``      segment ahead (D4)        the lowest free slot becomes the gap and a
                                          loss event is sent. A sample in another
                                          slot is kept, so ``H S F`` becomes
                                          ``H S H``.
no ``F``,       segment ahead             the sample's slot becomes the gap and a
one ``S``                                 loss event is sent. The sample is dropped
                                          without an RTT event, so ``H H S`` becomes
                                          ``H H H``.
``H H H``       segment ahead, a fourth   hole-table overflow event with the slots
                missing range             unchanged, ``loss_count`` counts and ``nxt``
                                          advances. The range is not kept, so its
                                          late data finds no hole (D5).
two or three    old segment (D5)          only the lowest overlapping hole is hit
``H`` overlap                             (reorder for a gap, retransmit for a
the segment                               reported hole) and trimmed or freed. A
                                          sample is never hit.
``x x x``       ACK past ``cum_ack`` in   every hole that ends at or before the ACK
                a header of the other     is freed, and the sample if its end is,
                direction (A1)            with one RTT event
``x x x``       SACK block                every gap that ends at or before the left
                                          edge and after ``cum_ack`` becomes
                                          reported. A sample is left as it is.
``x x x``       SYN, or a header of an    every slot is freed (D1)
                unlearned record
==============  ========================  =============================================

A direction never holds two samples. D3 takes a sample only while no slot
holds one, D1 frees every slot and D4 turns a sample into a gap, so a state
such as one hole and two samples cannot occur. The RTL and the reference
model, which takes the number of holes as a parameter, apply the same rules.

Timing
~~~~~~

The slot compares and picks of S2 widen from two to three slots per
direction, so each lowest-slot pick gains one input, and the entry registers
reach a row 35 um longer. The release's means come first: placement, the
repair's sizing and buffering, and SLVT on the critical cones within the
hold rules of "Static drop and hold". RTL may be restructured only by a patch
of the derivative that moves no cycle, is proved equal to release 1.1's RTL
at ``HOLES`` = 3 by the equivalence checker, and cites the worst-path record
that called for it.

The first placement (R24) met placed setup at SS with +53.4 ps on
``clk_core`` in func and in capture, with scan flops, clock gates, 5% OCV and
the uncertainty in, and R25, with the FIFO pairs placed from the rule, met it
with +79.0 ps. No RTL patch was needed, and the derivative's RTL is frozen as
release 1.1's with ``HOLES`` = 3 (``holes3/rtl.patch``, commit ``1cb2ff5``).

Clock gating
------------

Release 1.4 recovers power from release 1.1's function at 850 MHz, in release
1.1's outline and pins. Release 1.1 gates no functional clock, so all 12 SRAM
clock pins and about 10,500 registers are clocked in every cycle, and an
enable is only a hold mux in front of a register. In release 1.4 every SRAM
port and every register group with an enable of its own is clocked through a
gate, ``ftc_clock_gate``, the project's wrapper of the kit's latch-based
integrated clock gate (``ICGx1_ASAP7_75t_R``). The function and every cycle
of it at every port are release 1.1's with ``HOLES`` = 2, and the locked
testbench runs unchanged. The release has its own sign-off configuration
(``signoff/bream_ftc_lp.toml``) and the specification's limits of the release
(``signoff/bream_ftc_lp.limits.toml``). Its copy of the sources is release
1.1's with ``lp/rtl.patch`` applied, built in ``build/lp``.

Gates
~~~~~

A gate passes a clock pulse when its enable, sampled while the clock is low,
is high, or when its test enable is high. Every gate named ``u_cg_*`` below is
functional, and its test enable is ``scan_en``. Instance paths are from the
top, ``X`` is ``a`` or ``b``, ``i`` is 0 to 7 and ``n`` is 0 to 15. An exact
enable is high in exactly the cycles in which the registers or the port load.
A superset enable is a register that is high in every such cycle and in some
others, and the hold mux of the group is kept, so the extra pulses load the
value already held.

==========================================  =========  ==============================================  ==================================  ==========================================
Gate                                        Clock      Enable                                          Feeds                               Why the enable is safe
==========================================  =========  ==============================================  ==================================  ==========================================
``u_ingress_X.u_ram.u_cg_write_low``,       clk_tap    ``u_ingress_X.in_valid``                        ``wclk`` of the FIFO's low and      exact, the port's write enable
``u_ingress_X.u_ram.u_cg_write_high``                                                                  high macro (1 each)
``u_ingress_X.u_ram.u_cg_read_low``,        clk_core   ``u_ingress_X.fetch_en``                        ``rclk`` of the FIFO's low and      exact, the port's read enable
``u_ingress_X.u_ram.u_cg_read_high``                                                                   high macro (1 each)
``u_scoreboard.g_ram[i].u_ram.u_cg_read``   clk_core   ``u_scoreboard.op_valid``                       ``rclk`` of scoreboard SRAM ``i``   exact, the port's read enable (a register)
``u_scoreboard.g_ram[i].u_ram.u_cg_write``  clk_core   ``u_scoreboard.ram_write_en[i]``                ``wclk`` of scoreboard SRAM ``i``   exact, the port's write enable
``u_ingress_X.u_cg_type_memory``            clk_tap    ``u_ingress_X.in_valid``                        ``type_mem``, 64 x 15 = 960         exact, the address decode is kept
``u_ingress_X.u_cg_head_entries``           clk_core   ``u_ingress_X.head_enable``                     ``entry_data``, ``entry_type``,     superset, hold muxes kept
                                                       (``ram_valid | valid[0]``)                      4 x 143 = 572
``u_merge.u_cg_operation``                  clk_core   ``u_merge.merge_busy`` (``head_valid_a |        ``op_kind``, ``op_tap``,            superset, hold mux kept
                                                       head_valid_b | fr_req``)                        ``op_flow``, ``op_flags``,
                                                                                                       ``op_ts``, ``op_data``, 191
``u_merge.u_cg_marks``                      clk_core   ``u_merge.merge_busy``                          ``mark_a``, ``mark_b``, 96          superset, hold mux kept
``u_merge.u_cg_open_packet``                clk_core   ``u_merge.merge_busy``                          ``open_flow``, ``open_ts``, 56      superset, hold mux kept
``u_formatter.u_cg_even_storage``           clk_core   ``u_formatter.even_en``                         ``even_storage``,                   exact, the slot decode is kept
                                                                                                       8 x 128 = 1024
``u_formatter.u_cg_odd_storage``            clk_core   ``u_formatter.odd_en``                          ``odd_storage``,                    exact, the slot decode is kept
                                                                                                       8 x 128 = 1024
``u_stats.g_count[n].u_cg_count``           clk_core   ``u_stats.count_enable[n]``                     ``count[n]``, 32                    superset on the reset copy, the
                                                       (``core_rst_copy |                                                                  increment's hold kept
                                                       snap_request & snap_clear | inc[n]``)
``u_stats.u_cg_snapshot``                   clk_core   ``u_stats.snapshot_enable``                     ``snapshot``, ``snap_seen``, 513    superset on the reset copy, hold
                                                       (``cfg_rst_copy | snap_request``)                                                     mux kept
``u_regs.u_cg_config``                      clk_cfg    ``u_regs.config_enable``                        ``cfg_enable``,                     superset on the reset copy, hold
                                                       (``cfg_rst_copy | write_fire``)                 ``cfg_wait_limit``,                 mux and address decode kept
                                                                                                       ``flow_toggle``, ``flow_conn``,
                                                                                                       ``snap_toggle``, ``snap_clear``,
                                                                                                       ``event_mask``, 36
==========================================  =========  ==============================================  ==================================  ==========================================

There are 51 functional gates: 24 at SRAM ports (two per macro, placed beside
it) and 27 in front of register groups, which hold 6,516 of the block's
registers. Where an exact enable only repeated a group's own load condition
(``type_mem``), that condition is left to the gate. Conditions that select an
entry, a field or a value are kept.

A gate's enable must start at flops. The reset synchronizer's output may reach
only flops, so the groups with a synchronous reset (the counters, the snapshot
and the configuration registers) open their gates on a copy of the reset
taken one cycle later (``core_rst_copy``, ``cfg_rst_copy``, one flop each in
the group's clock domain). These groups therefore reset from the second cycle
of a reset on, while the reset and its copy are both high, and the pulse in
the cycle after the release finds their hold conditions. For the same reason
the counters and the snapshot open on a snapshot request without its reset
term (``snap_request``, ``snap_toggle != snap_seen``), a superset of the
``snap_start`` that loads them. The resets are held
for many cycles, so every register still leaves the reset with its reset
value.

The scoreboard write enables are:

* record SRAMs (``i`` = 0 to 3): ``sb_clearing | s3_valid & s3_write``, as in
  release 1.1;
* hole SRAMs (``i`` = 4 to 7, direction ``(i - 4) / 2``, slot ``(i - 4) % 2``):
  ``sb_clearing | s3_valid & s3_write & slot_written[d][k]``.

The scoreboard's pipeline and history registers (``s1_*`` to ``s3_*``,
``history1``, ``history2``, ``ev0_data``, ``ev1_data``) load in every cycle
under load and stay ungated, as do the ingress read-side registers
``ram_type``, the formatter's ``evt_data`` and the flow read result
``flow_data``.

Late enables
~~~~~~~~~~~~

A gate samples its enable before its own clock rises, which is earlier than
the registers behind it by the gate's delay and the tree stages after it
(about 54 ps at SS). The merge's loads (``issue``, ``go_a``, ``go_b``) and
the ingress pops (``head_pop_a``, ``head_pop_b``) come out of the merge's
one-cycle select loop, whose worst path had +67.7 ps in release 1.1, so an
exact enable would take up that margin. These groups take a registered
superset:

* the merge's operation, mark and open-packet registers take ``merge_busy``.
  Every issue needs a visible head of a tap or a flow read request
  (``fr_req``), and a flow read issues with both taps idle. The assertion
  ``issue_in_gate`` checks that every issue falls within ``merge_busy``;
* the head entries of a tap take ``ram_valid | valid[0]``. A beat loads only
  with ``ram_valid``, and a pop needs a head (``valid[0]``, which the
  assertion ``pop_needs_head`` checks).

Every other enable is taken exactly. They start at registers and pass a few
gates at most, except ``fetch_en`` (a 7-bit pointer compare) and
``write_fire`` (AXI inputs, with half the ``clk_cfg`` period left after the
input delay).

Hole writes
~~~~~~~~~~~

Hole slot content changes at exactly three places in the rules, all in the
data part and all in the direction of the operation. A slot is written when
its content is replaced:

==========================  ===============================================  ===========================
Case                        Condition in ``ftc_sb_rules``                    Slot content written
==========================  ===============================================  ===========================
RTT sample start            in-order segment (``seq_equal``), no sample      end sequence and time
                            held, lowest free slot (``free_pick[k]``)
Gap opened by a loss        segment ahead (``seq_ahead``), picked slot       old ``nxt`` and sequence
                            (``gap_pick[k]``)
Gap trimmed                 old segment (``seq_old``), hit slot              the trimmed start or end
                            (``hit_pick[k]``) not covered at both ends
==========================  ===============================================  ===========================

A close by data or by an ACK, a report by a SACK block, a record load and a
connection reset change only the slot states, which live in the record, and
write no hole SRAM. The rules give a flag per direction and slot
(``slot_write``) in the orientation of S2. It is registered with
``s3_entry`` as ``s3_slot_write`` and turned in the same way (``turn``), then
taken to the stored orientation by ``s2_dir`` at the write
(``slot_written``), as the written entry is. The record clear
(``sb_clearing``) writes every SRAM.

The hole SRAMs therefore hold at every cycle what release 1.1's hold. A slot
that is not written keeps the content that the operation read, and that
content is the SRAM's, because every operation before it on the connection
either wrote the slot or left it as read. Operations that follow closely on
the same connection take the whole entry from ``s3_entry``, ``history1`` or
``history2``, which carry the rules' output as before, and a read from the
SRAM is used only when none of the three operations ahead wrote the
connection. The flow read returns records alone.

SRAM ports
~~~~~~~~~~

A macro port whose clock is gated off behaves as a port clocked with its
enable low: the read data holds and nothing is written. The write and read
enable pins of each macro keep their release 1.1 signals, and the port's
gate takes the same signal.

Test
~~~~

In scan shift ``scan_en`` opens every functional gate, so every register
shifts on ``scan_clk``. In capture ``scan_en`` is low and the functional
enables act, so the two capture pulses test the enable logic as the function
uses it. The clock controllers' own gates are unchanged. The scan enable
windows and the clock report take the functional gates in, and each domain's
insertion and skew are measured to the registers and SRAM clock pins behind
the gates.

Power budget
~~~~~~~~~~~~

The budget starts from release 1.1's figure on the workload run at TT
(100.7 mW). The SRAM Liberty views charge 1.345 pJ for every edge of ``rclk``
and ``wclk``, whether enabled or not, so each clock pin costs 2.29 mW at
850 MHz and 2.10 mW at 781.25 MHz. In the workload a tap's FIFO pair is
written in about 45% of ``clk_tap`` cycles and read in about 50% of core
cycles. Each hole SRAM is written in about 4% of cycles.

======================================  ==============  ==============================================
Part                                    Release 1.1     Release 1.4
                                        (mW)            (mW)
======================================  ==============  ==============================================
SRAMs, the specification's estimate     24.0            24.0
SRAMs, Liberty                          55.9            about 39.5 (FIFO ports 4 x 2.10 x 0.45 +
                                                        4 x 2.29 x 0.50 = 8.4 saved, hole writes
                                                        about 8 saved)
registers                               11.4            5 to 7 saved
clock network                           4.6             about 1 added (51 gates and their buffers)
combinational                           4.7             unchanged
total                                   100.7           about 78 to 80
======================================  ==============  ==============================================

The goal is at most 82.0 mW on the workload run. The figures rest on the
SRAMs' abstract views and are estimates.
