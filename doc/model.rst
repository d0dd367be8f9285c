Protocol models
===============

The merge's ordering and reset rules and the scoreboard's forwarding pipeline
were model-checked in Murphi before their RTL was written. Both models are in
``model/`` and run with ``make model``, outside CI. The Murphi compiler is
Rumur, whose C output we build with ``-O2 -mcx16``. Idle fields of both models
are undefined, so that a stale slot or register does not multiply the states
and any read of it is reported as an error.

Merge model
-----------

``model/merge.m`` works at the level of messages. Each step of a component is
one rule, and the rules interleave freely, so every order of events between
the two clock domains is covered. It contains:

- the front end, which sends any beat kind (heartbeat, header with last 0 or
  1, SACK beat, reserved beat) with timestamps that never decrease within a
  tap and stay within half the range of every timestamp still held
- two FIFOs of two entries with write, read and fetch pointers, where the
  fetch pointer fills the head buffer and the read pointer moves only on a pop
- synchronized copies of the pointers that lag, and that may pass through any
  value after a pointer is cleared
- the pointer-clear handshake of tap A, with the tap reset and the core reset
  asserted and released in any interleaving, and the record clear after each
  core reset, in which the merge pops nothing and the core domain still
  decides "clear"
- the merge steps of the specification, with time marks, timed-out flags, the
  wait counter and a core reset at any time
- a formatter of four entries with two entries reserved per operation in
  flight, and an event port that may hold off

A beat that a state does not expect (a read of an empty or cleared slot, a
write over an unread one, an answer with no request) is an error. The
properties are:

- issued headers and heartbeats are in timestamp order with tap A first on a
  tie, except after an ordering error
- a packet's operations are never interleaved with the other tap's
- every beat written is read exactly once, unless a clear of both domains
  dropped it
- both pointers of a FIFO are cleared in the same handshake, and no read or
  write falls between the two clears
- a request raised while the core domain is in reset, or waiting when a core
  reset starts, is answered "clear", and no clear falls under an open packet
- the formatter never overflows
- once the front end and the resets stop, every beat written reaches the merge

Timestamps are taken modulo 4 in place of 2^48, and the taps start at 3, so
every run crosses the wrap.

Scoreboard model
----------------

``model/scoreboard.m`` steps the pipeline one ``clk_core`` edge at a time:
MG, S0, S1, S2, S3 and S4, the SRAM with its registered read port, S3 and the
two history registers, the record clear after a core reset, the 16-entry
formatter, the merge's reservation of two entries per operation in flight and
an event port that takes at most one event per cycle. The S0 read is sampled
before the S3 write of the same edge, so the model's SRAM returns the old word
there, and S2 never uses it. Two connections are enough to place any distance
of one to four operations between two of one connection.

A record stands as a count of the updates to its connection. The reference is
the count kept at issue, so the entry that S2 selects must equal it less the
operation's own update and those issued after it. Each operation gives two
events or none. The properties are:

- every operation sees the entry that one operation at a time would give it
- no read happens before the record clear ends
- reserved entries and events in the FIFO never exceed 16, and the FIFO never
  overflows
- the merge always issues again

Results
-------

``make model`` on three threads, on the working tree after commit 2719fd6:

==============  ==========  ============  ========
Model           States      Rules fired   Time
==============  ==========  ============  ========
merge           9,164,340   46,388,840    180 s
scoreboard      2,775,051   36,075,663    59 s
==============  ==========  ============  ========

About half of the merge model's time is the liveness pass. The record clear
in the merge model added 11% to its states (8,290,453 before).

Each check was seen to fail on a model changed to break it. Among those
changes were a time mark that releases an equal timestamp, orphan beats taken
ahead of an open packet, no wait limit (the liveness property fails), a core
reset that skips the head buffer, a core-side handshake cleared by core reset,
forwarding without the older history register, and forwarding that takes the
older source first. For the record clear, a decision taken on the core reset
alone fails the property of the request that met a core reset, a clear that
keeps the head buffer fails "head buffer inside the FIFO", and a merge that
pops in the record clear fails "pointers cleared under an open packet".

Findings and decisions
----------------------

Every counterexample below is a directed case of the top-level testbench.

- Wait limit with a packet open. As first written, a tap that went quiet
  after a header with last 0 held the other tap for good: the wait limit gave
  an ordering error every ``WAIT_LIMIT`` cycles, and the waiting head could
  still not go. The limit now also closes the quiet tap's packet and sets its
  timed-out flag, so the waiting head goes in the next cycle. Later SACK beats
  of that packet leave as descriptor errors.
- Reads after a clear. The cleared write pointer and the withdrawn request
  cross in separate synchronizers, and can be seen one cycle apart. Stale
  entries were read when the core domain resumed on the withdrawal alone. After
  a clear, the core domain now waits until its copy of the write pointer reads
  zero, and the tap domain waits until its copy of the read pointer reads zero.
- Handshake and reset. A core reset that returned the core side of the
  handshake to idle let reads start between the two pointer clears. The
  handshake flops of each side are not reset by that side's own reset.
- Head buffer. A head buffer that moved the read pointer lost its beats on a
  core reset alone. The read pointer moves only on a pop, and a core reset
  sets the fetch pointer back to it.
- Formatter free count. A free count registered from the occupancy before the
  edge's pushes let the merge reuse a retiring operation's reservation, and
  nine two-event operations with the event port held off put 18 events into
  16 entries. The free count is registered from the occupancy after the edge's
  pushes and pops.

We also had to settle points that the specification left open:

- A stall cycle (formatter short of two entries, record clear, ``ENABLE`` at
  0) stops the whole merge, so no heartbeat is consumed and the wait counter
  holds. A flow-read cycle also holds the wait counter.
- The timed-out flag stays set until the quiet tap's head fills, so one
  ordering error can release several heads of the other tap.
- Heartbeats follow the same order as headers, with tap A first on a tie.
- The record clear counts as reset for the pointer-clear decision, and a
  clear also empties the head buffer. The random-start runs of the testbench
  found this, not the model: a tap reset that overlaps a minimum core reset is
  often seen in the core domain only after that reset has ended, so the
  pointers kept their power-up values (DR-20 in the design review table). The
  model now holds the decision to that rule.

What the models leave out
-------------------------

The merge model was cut down to run in under five minutes. It leaves out:

- long streams, because tap A sends two beats and tap B one, and each reset is
  pulsed once after power-on
- tap B's handshake, because its logic is the same as tap A's and the two
  share only the reset inputs (tap B's FIFO is never cleared in the model)
- the input register that a tap reset empties, flow reads, ``ENABLE`` and the
  event contents
- clock periods
- a random start state, because both models start from reset

In place of clock periods, the merge model assumes that a pointer's
synchronized copy has settled before the other side acts on the handshake,
because the pointer last changed two synchronizer crossings earlier. This
holds while the pointer synchronizers are no deeper than those of the request
and the answer. It also assumes that a request which met a core reset is
answered before the record clear ends, because the request crosses in a few
cycles and the record clear takes 128. A request raised during the record
clear may be answered after it, with either outcome.

The scoreboard model leaves out the rules themselves, the hole slots, the
flow-read result and the one-event operations, since the rules only transform
the selected entry and do not choose its source.
