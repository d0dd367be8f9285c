Bream-FTC interface
===================

Ports
-----

===============  ===  =====  ========  ============================================
Port             Dir  Width  Clock     Use
===============  ===  =====  ========  ============================================
``clk_core``     in   1                core clock, 850 MHz
``clk_tap``      in   1                tap clock, 781.25 MHz
``clk_cfg``      in   1                register clock, clk_core / 2
``scan_clk``     in   1                test clock, 100 MHz
``core_rst_n``   in   1      async     core domain reset
``tap_rst_n``    in   1      async     tap domain reset
``cfg_rst_n``    in   1      async     register domain reset
``tap_a_data``   in   128    clk_tap   tap A descriptor beat
``tap_a_type``   in   15     clk_tap   tap A beat type
``tap_a_valid``  in   1      clk_tap   tap A beat valid
``tap_a_ready``  out  1      clk_tap   tap A ready
``tap_b_*``                  clk_tap   tap B, as tap A
``evt_data``     out  128    clk_core  event word
``evt_valid``    out  1      clk_core  event valid
``evt_ready``    in   1      clk_core  event ready
``axi_*``                    clk_cfg   AXI4-Lite slave, 12-bit address, 32-bit data
``test_mode``    in   1      static    test mode
``scan_en``      in   1      scan_clk  scan enable
``scan_in``      in   16     scan_clk  scan chain inputs
``scan_out``     out  16     scan_clk  scan chain outputs, 0 when test_mode is 0
===============  ===  =====  ========  ============================================

The AXI ports are ``axi_awaddr[11:0]``, ``axi_awvalid``, ``axi_awready``,
``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``, ``axi_wready``,
``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_araddr[11:0]``,
``axi_arvalid``, ``axi_arready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``,
``axi_rvalid`` and ``axi_rready``. ``axi_awprot`` and ``axi_arprot`` are not
used.

Taps
----

A beat transfers on a rising ``clk_tap`` edge with ``valid`` and ``ready``
both high. ``ready`` comes from a register and may fall while ``valid`` is
high. The tap may raise ``valid`` without waiting for ``ready``.

After ``tap_rst_n`` falls, the ports can still take beats on the first two
``clk_tap`` edges, and these beats are written into the FIFO like any other.
No beat transfers from the third edge until the reset handshake with the core
domain has completed, and both ready outputs are low in that time.

Each beat is ``tap_*_data[127:0]`` with its type word ``tap_*_type[14:0]``.
Below, ``data`` and ``type`` stand for either tap's ports.

Type word
~~~~~~~~~

================  ============  ====================================================
Bits              Field         Use
================  ============  ====================================================
``type[1:0]``     kind          0 heartbeat, 1 header, 2 SACK block, 3 reserved
``type[2]``       last          1 on the packet's last beat, ignored in a heartbeat
``type[10:3]``    flow index    ``{d, c[6:0]}``
``type[11]``      ``SYN``       TCP flag
``type[12]``      ``FIN``       TCP flag
``type[13]``      ``RST``       TCP flag
``type[14]``      ``ACK``       TCP flag
================  ============  ====================================================

The block acts on the flow index and the flags of headers only. Flow index
bits 6:0 are the connection ``c`` and bit 7 is the direction ``d``. The two
directions of one TCP connection must carry the same ``c`` and opposite
``d``, which is a rule for the front end's classifier.

Descriptor beat
~~~~~~~~~~~~~~~

===================  =========  =============  ==================================
Bits                 Kind       Name           Field
===================  =========  =============  ==================================
``data[47:0]``       0 and 1    ``timestamp``  48-bit timestamp in counts
``data[79:48]``      1          ``seq``        sequence number
``data[111:80]``     1          ``ack``        acknowledgment number
``data[127:112]``    1          ``length``     TCP payload length in bytes
``data[31:0]``       2          ``left``       SACK block left edge
``data[63:32]``      2          ``right``      SACK block right edge
``data[127:64]``     2                         zero, not read
``data[127:48]``     0                         not read
===================  =========  =============  ==================================

A heartbeat carries only its timestamp, which advances its tap's time.

A packet is a header with ``last = 1``, or a header with ``last = 0``
followed by one to three SACK beats of which the last has ``last = 1``. A
packet with more than three SACK beats is accepted, and every SACK beat is
processed. What the block does with a beat that breaks these rules is given
in the Bream-FTC specification under "Merge".

Events
------

``evt_data`` and ``evt_valid`` come straight from the formatter's output
register. An event transfers on a rising ``clk_core`` edge with ``evt_valid``
and ``evt_ready`` high. ``evt_data`` is held while ``evt_valid`` is high and
``evt_ready`` is low. After ``core_rst_n`` falls, ``evt_valid`` falls just
after the third ``clk_core`` edge, so an event can still transfer on that edge
and none transfers from the fourth edge on. The events still waiting are
dropped.

Event word
~~~~~~~~~~

Each event is one 128-bit word on ``evt_data``.

=============  =============  ==============================================
Bits           Field          Meaning
=============  =============  ==============================================
``[3:0]``      ``code``       event code, below
``[4]``        ``tap``        0 tap A, 1 tap B
``[7:5]``      reserved       0
``[15:8]``     ``flow``       flow index of the operation
``[63:16]``    ``timestamp``  the operation's timestamp
``[95:64]``    ``a``          first value
``[127:96]``   ``b``          second value
=============  =============  ==============================================

====  =======================  =========================================
Code  Event                    ``a``, ``b``
====  =======================  =========================================
1     retransmit               ``seq``, ``end``
2     spurious retransmit      ``seq``, ``end``
3     loss (hole opened)       hole start, hole end
4     reorder (gap filled)     ``seq``, ``end``
5     duplicate-ACK threshold  ``ack``, 3
6     RTT sample               sample end, round-trip time in counts
7     hole-table overflow      missing start, missing end
8     ordering error           0, 0
9     descriptor error         reason (1 SACK with no packet open, 2
                               reserved kind, 3 packet not closed), 0
====  =======================  =========================================

Codes 1 to 7 come from a header and carry its flow index and timestamp. An
error event carries ``data[47:0]`` of the beat that caused it as its
timestamp and that beat's ``type[10:3]`` as its flow, or flow 0 when the beat
is a heartbeat. For reason 3 that beat is the header or heartbeat that found
the packet open, and for an ordering error it is the released head. Events
leave in the order of the operations that caused them, and a header that gives
a data event and an ACK event sends the data event first. The Bream-FTC
specification gives under "Scoreboard rules" which events an operation sends,
and defines ``end`` and the hole and sample values.

AXI4-Lite
---------

The slave takes one write and one read at a time. A write is accepted when
``axi_awvalid`` and ``axi_wvalid`` are both high: ``axi_awready`` and
``axi_wready`` rise together for one cycle, and ``axi_bvalid`` follows in the
next cycle and is held until ``axi_bready``. A read is accepted with
``axi_arready`` for one cycle, and ``axi_rvalid`` follows in the next cycle and
is held until ``axi_rready``. A new request is not accepted while its response
is held. Addresses are byte addresses of 32-bit registers, and bits 1:0 are
ignored. ``axi_wstrb`` selects the bytes written. An address not in the map
returns ``SLVERR`` (2), reads as 0 and is not written. Every other response is
``OKAY`` (0).

After ``cfg_rst_n`` falls, requests and responses can still transfer on the
first two ``clk_cfg`` edges. From the third edge the ready outputs,
``axi_bvalid`` and ``axi_rvalid`` are low until the domain leaves reset on the
second edge after ``cfg_rst_n`` rises, so nothing transfers. A response not
taken by the second edge is dropped.

Registers
---------

==========  ===============  ====  ==========  ================================================================================================================
Address     Name             Type  Reset       Fields
==========  ===============  ====  ==========  ================================================================================================================
0x000       ``ID``           RO    0x46544301  block identifier
0x004       ``CTRL``         RW    0x00000001  [0] ``ENABLE``: the merge issues operations
0x008       ``WAIT_LIMIT``   RW    0x00000400  [15:0] merge wait limit in clk_core cycles, 0 disables it
0x00C       ``STATUS``       RO                [0] core domain in reset or record clear, [1] tap domain in reset or handshake, [2] ``EVENTS_WAITING`` (release 1.1)
0x010       ``EVENT_MASK``   RW    0x00000000  [9:1] bit n set: events of code n are not sent (release 1.1)
0x020       ``FLOW_CMD``     RW    0x00000000  [6:0] connection, a write starts a flow read
0x024       ``FLOW_STATUS``  RO    0x00000000  [0] ``BUSY``, [1] ``DONE``, [2] ``ERROR``
0x040 + 4n  ``FLOW_DATAn``   RO    0x00000000  n = 0 to 3: record 0 bits 32n+31:32n, n = 4 to 7: record 1
0x080       ``SNAPSHOT``     RW    0x00000000  write [0] 1: copy every counter, [1] with [0]: clear the counters after the copy, read [0]: snapshot in progress
0x100 + 4n  ``COUNTn``       RO    0x00000000  n = 0 to 15: counter n as of the last snapshot
==========  ===============  ====  ==========  ================================================================================================================

Bits not listed read 0 and ignore writes, and ``SNAPSHOT[1]`` reads 0.
Commands act only on bytes that ``axi_wstrb`` enables, so ``FLOW_CMD`` and
``SNAPSHOT`` need ``axi_wstrb[0]``. A write to a read-only register returns
``OKAY`` and changes nothing. The snapshot copies, ``FLOW_STATUS`` and
``FLOW_DATAn`` are reset by ``cfg_rst_n``. A core reset clears the live
counters and keeps the last snapshot.

``STATUS`` follows its sources through registers in the ``clk_core`` domain,
and a read returns the value held before the ``clk_cfg`` edge that accepts it.
Bit 0 is set on the third ``clk_core`` edge after ``core_rst_n`` falls and
cleared on the 131st edge after it rises, when the record clear has ended.
Bit 1 is set on the third ``clk_core`` edge after the tap domain raises its
request, which is within 3 ``clk_tap`` and 3 ``clk_core`` cycles of the fall
of ``tap_rst_n``. It is cleared within 9 ``clk_tap`` and 13 ``clk_core``
cycles of the rise, when the handshake has ended in both domains.

Event mask
~~~~~~~~~~

``EVENT_MASK`` and ``STATUS.EVENTS_WAITING`` are added in release 1.1. Bits
7:1 of ``EVENT_MASK`` are written with ``axi_wstrb[0]`` and bits 9:8 with
``axi_wstrb[1]``. The register is reset to 0 by ``cfg_rst_n`` alone.

An event of code n whose bit stays the same from the acceptance of the beat
that caused it until the event reaches the formatter is sent exactly when the
bit is 0. An event whose bit changes in that time may be sent or dropped.
Either way the events sent keep their order. A write takes effect one
``clk_cfg`` cycle after it is accepted, and the Bream-FTC specification gives
the exact edge under "Event mask". How long a beat's events take to reach the
formatter depends on the other tap and on the wait limit, so software that
must know the outcome changes the mask while the taps are idle.

``STATUS.EVENTS_WAITING`` is 1 while an event waits in the formatter's FIFO
(16 entries) or in the output register. Counters 5 to 13 count every event
raised, masked or not, and counter 4 counts the events sent. To count the
dropped events, software stops traffic (idle taps, or ``CTRL.ENABLE`` at 0),
waits until ``EVENTS_WAITING`` reads 0, and takes a snapshot. The sum of
``COUNT5`` to ``COUNT13`` less ``COUNT4``, modulo 2^32, is then the number of
events dropped since the counters were last cleared. While events wait, the
difference also includes those waiting, up to 17.

Counters count in ``clk_core`` and wrap at 2^32:

==  =================================
n   Counts
==  =================================
0   HEADER and SACK operations issued
1   headers issued
2   SACK operations issued
3   heartbeats consumed
4   events sent on the event port
5   retransmit events
6   spurious retransmit events
7   loss events
8   reorder events
9   duplicate-ACK events
10  RTT events
11  hole-table overflow events
12  ordering errors
13  descriptor errors
14  beats of tap A leaving the FIFO
15  beats of tap B leaving the FIFO
==  =================================

A flow read: software writes ``FLOW_CMD`` with the connection, ``BUSY`` is set
and ``DONE`` and ``ERROR`` clear. The merge issues the read ahead of tap
traffic. When it completes, ``FLOW_DATA0`` to ``FLOW_DATA7`` hold both records
and ``DONE`` is set. A write to ``FLOW_CMD`` while ``BUSY`` is set is ignored. A
core reset while ``BUSY`` is set completes the read with ``DONE`` and
``ERROR`` set, and the data registers are then 0.

Where requests meet
-------------------

================================================================================================  ==========================================================================================
Case                                                                                              Outcome
================================================================================================  ==========================================================================================
AXI read and write of one register accepted in one cycle                                          the read returns the value before the write
AXI read of ``FLOW_DATAn`` while ``BUSY``                                                         the previous result
Snapshot with clear and a counter increment in one clk_core cycle                                 the copy holds the count before the clear, and the increment is kept (the counter reads 1)
Write to ``SNAPSHOT`` while one is in progress                                                    cannot occur (below), and would be ignored
Flow read and traffic on the same connection                                                      the read sees every operation issued before it and none after it
Back-to-back operations on one connection                                                         each sees the entry as left by the one before it
Both taps' heads at one timestamp                                                                 tap A first
Heartbeat and header at one timestamp on A, header at that timestamp on B                         A's header, then B's header
Core reset while a flow read is outstanding                                                       the read completes with ``DONE`` and ``ERROR``, data 0
``FLOW_CMD`` written after a ``cfg_rst_n`` reset while the dropped read is still in the pipeline  ``BUSY`` is set and the new read waits until the dropped one has left
``EVENT_MASK`` write in the cycle an event of that code reaches the formatter (release 1.1)       the event is sent or dropped (the new bit applies from the second ``clk_core`` edge after the write), order kept
Event of a code masked while it waits in the FIFO or the output register (release 1.1)            sent, since the mask applies at the FIFO's entry
``cfg_rst_n`` during traffic with codes masked (release 1.1)                                      the mask clears with the reset, events entering the FIFO one ``clk_cfg`` cycle later are sent, order kept
Core reset with codes masked (release 1.1)                                                        the mask is kept and applies to the traffic after the reset, the waiting events are dropped by the reset
================================================================================================  ==========================================================================================

A write to ``SNAPSHOT`` cannot meet a snapshot in progress. The counters are
copied on the first ``clk_core`` edge after the write is accepted, one
``clk_core`` cycle (half a ``clk_cfg`` cycle) later, while ``axi_awready`` and
``axi_wready`` are registered and high for one cycle per write, so the next
write is accepted two ``clk_cfg`` cycles (four ``clk_core`` cycles) after the
first at the earliest. For the same reason ``SNAPSHOT[0]`` always reads 0.

Speed grade at 1.0 GHz
----------------------

The 1.0 GHz grade has release 1.1's ports, registers and cycle behaviour, in
the same outline with the same pins. What the top sees differently follows
from the faster ``clk_core`` and ``clk_cfg``, because every count below is in
cycles of the domain's own clock.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 850 MHz grade
     - 1.0 GHz grade
   * - ``clk_core``, ``clk_cfg``
     - 1.176 ns, 2.352 ns
     - 1.000 ns, 2.000 ns, rising edges aligned
   * - ``clk_tap``, ``scan_clk``
     - 1.280 ns, 10 ns
     - unchanged
   * - ``evt_data``, ``evt_valid`` output delay
     - 530 ps
     - 450 ps
   * - ``evt_ready`` input delay
     - 470 ps
     - 400 ps
   * - AXI input and output delay
     - 1175 ps
     - 1000 ps
   * - Tap ports
     - 60 and 510 ps in, 575 ps out
     - unchanged
   * - ``core_rst_n`` minimum (8 ``clk_core`` cycles)
     - 9.4 ns
     - 8.0 ns
   * - ``cfg_rst_n`` minimum (8 ``clk_cfg`` cycles)
     - 18.8 ns
     - 16.0 ns
   * - Ready for traffic after ``core_rst_n`` rises (140 cycles)
     - 165 ns
     - 140 ns
   * - Heartbeat interval for full rate (48 ``clk_core`` cycles)
     - 56 ns
     - 48 ns
   * - ``WAIT_LIMIT`` reset value (1024 cycles)
     - 1.20 us
     - 1.02 us
   * - Capture pulses of ``clk_core``
     - two at 1.176 ns
     - two at 1.000 ns

The scan chains, their definition file and the test protocol are the same,
and the tap side is unchanged, so the 12 ``clk_tap`` cycles to ready after
``tap_rst_n`` and its minimum of 8 cycles stay. The throughput is one
operation per core cycle, 1.0 G operations/s.

Derivative with three open holes per flow
-----------------------------------------

The derivative keeps three hole slots per direction (``HOLES`` = 3) and has
release 1.1's ports, registers, event codes, port timing and cycle behaviour
at 850 MHz. Its ports lie on the same edges and in the same order along each
edge, at the positions of its own outline. What software sees of the third
slot is listed below. The outcome of every mix of holes and samples is given
in the Bream-FTC specification under "Derivative with three open holes per
flow".

* ``FLOW_DATAn`` shows the state of slot 2 in bits 104:103 of each record,
  which are ``FLOW_DATA3[8:7]`` for record 0 and ``FLOW_DATA7[8:7]`` for
  record 1. Slots 0 and 1 stay at bits 4:3 and 6:5 of the same words. At
  ``HOLES`` = 2 bits 8:7 read 0. The slots' contents (hole ranges and the
  sample) cannot be read at either value.
* A direction opens up to three holes, each with a loss event (code 3),
  before a further missing range gives a hole-table overflow event (code 7).
  At ``HOLES`` = 2 the third range already overflows.
* An RTT sample is taken while up to two holes are open, where one open hole
  allowed it at ``HOLES`` = 2. With no free slot, a new hole still takes the
  sample's slot, and that sample gives no RTT event.
* ``ID`` reads 0x46544301 at both values, so software must know the number
  of slots from the part it runs on.

The counters, the event word and the order of events are unchanged. Loss and
overflow events still count in counters 7 and 11, and both still count in
the record's ``loss_count``.
