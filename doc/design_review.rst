Bream-FTC design review
=======================

We made this table by reading the plan against the requirements and working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across clock boundaries and corners, the clock and power plans, and
the design's own hazards. Every row is a fault shown by a failing case. The
fix is in the specification unless the row says otherwise. A test or run stays
planned until it passes, and a later change to the architecture is reviewed in
the same way.

Severity is high where the fault loses or corrupts data, stops a port or
misses a sign-off target, medium where it costs throughput or gives a wrong
event, and low where it is a stated limit.

.. list-table::
   :header-rows: 1
   :widths: 7 34 7 27 19 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - DR-01
     - The flow record had no room for an RTT sample, SACK state or a learned
       flag, since the three sequence values take 96 of its 128 bits. After
       the record clear, a flow first seen at sequence 0xC500_0000 is before
       the expected value 0, so every packet reads as a spurious retransmit,
       and a gap cannot be told from a hole that SACK has reported.
     - high
     - A learned flag and a 2-bit duplicate-ACK count per direction, a 2-bit
       state per hole slot (free, gap, reported, RTT sample), and the RTT
       sample kept in a free hole slot. The specification gives the layout
       under Connection entry.
     - ``test=learned`` (flows started mid-connection after a core reset, 1
       ms round trip, event by event against the reference model),
       ``test=reset_core`` (random sequence numbers, no loss or retransmit
       event on a first header)
     - passed (bench)
   * - DR-02
     - Tap B's head is at timestamp 0xFFFF_FFFF_FF80 and tap A's next header
       at 0x10 after the wrap. A plain compare always finds A earlier, so B
       never issues, its FIFO fills in about 0.2 us and ``tap_b_ready`` stays
       low. A tap that stops sending heartbeats stops the other tap in the
       same way.
     - high
     - Timestamps are compared modulo 2^48 with the taps kept within 2^47,
       time marks carry a valid flag that reset clears, and a head that has
       waited ``WAIT_LIMIT`` cycles issues with an ordering error.
     - ``test=wrap`` (timestamps from 10,000 counts before the wrap, both
       taps busy, then one tap with heartbeats only), ``test=silent`` (the
       live tap's ready is never low longer than the limit allows)
     - passed (bench)
   * - DR-03
     - A retransmitted segment whose ACK completes an RTT sample gives a
       retransmit event and an RTT event. One 128-bit event cannot carry
       both, and an 8-entry formatter that reserves one entry per operation
       loses one of them. Reserving two in 8 entries would cut throughput to
       about 0.55 operation per cycle.
     - high
     - The formatter takes two events per cycle into 16 entries, and the
       merge reserves two entries per operation in flight. The specification
       states that the event port limits the block when every operation gives
       two events.
     - ``test=directed`` (this header), ``test=workload`` (ops_per_cycle)
     - passed (bench)
   * - DR-04
     - A SYN at sequence 1000 with no payload left the expected sequence at
       1000, so the first data byte at 1001 opened a false hole on every new
       connection, and a retransmitted SYN was never flagged.
     - medium
     - The data range is [seq, seq + length + SYN + FIN), and a SYN reloads
       its direction's record (rule D1).
     - ``test=directed`` (handshake, retransmitted SYN, data, FIN close in
       both directions, reuse of the flow index)
     - passed (bench)
   * - DR-05
     - With tap A's time mark at 1000 from a heartbeat, tap B's header at
       1000 could issue ahead of A's header at 1000 or behind it, depending
       on the crossing phase, against the tie rule.
     - medium
     - A head goes on the other tap's time mark only when the mark is
       strictly later. The interface document states the outcome.
     - ``test=directed`` (heartbeat and header at one timestamp on A, header
       at that timestamp on B, swept over the crossing phases), the merge
       Murphi model
     - passed (bench)
   * - DR-06
     - A glitch-free clock mux clears its scan-side enable with ``scan_clk``,
       which is tied low in the system. An enable that powers up set is never
       cleared and no flop gets a clock. In capture with ``scan_clk`` held
       low the same flop blocks the two pulses, and a ``scan_clk`` pulse for
       the ``clk_cfg`` capture would reach the fast domains as an extra slow
       capture.
     - high
     - A plain mux on the static ``test_mode`` selects the functional or the
       test clock, and the test clock is ``scan_clk`` gated by ``scan_en``
       ORed with the controller's pulses. No clock gate is in the functional
       path.
     - The clock controller testbench with ``scan_clk`` held low through
       capture, the four-state reset simulation with ``scan_clk`` tied low
       (edges counted at one flop of each tree)
     - passed (clock controller testbench, four-state check)
   * - DR-07
     - After a core reset between tap A's header and its SACK beats, a SACK
       beat becomes A's head with no packet open, and its sequence bits are
       read as a timestamp hours ahead. A's FIFO fills and its beats are
       lost. A header with last = 0 followed by heartbeats holds the merge on
       A.
     - high
     - Only a header or heartbeat at a free head is compared. An orphan SACK
       or reserved beat leaves at once as a descriptor error, and a header or
       heartbeat closes an open packet with an error (Merge, steps 2 and 3).
     - ``test=reset_core`` (core reset between a header and its SACK beats,
       random SACK values, tap A resumes within a few cycles),
       ``test=errors``
     - passed (bench)
   * - DR-08
     - Emptying both FIFOs on a core reset takes 3 to 4 tap cycles to reach
       tap ready, and the beats accepted meanwhile are discarded.
     - high
     - The FIFO pointers are cleared only when the core domain is in reset as
       it sees the tap domain's request. A core reset alone keeps the FIFOs
       and resumes at the read pointer, and a tap reset alone holds tap ready
       low and keeps the pointers.
     - ``test=reset_core`` and ``test=reset_tap`` (each reset alone at
       minimum length in each cycle of a pointer crossing, both taps at line
       rate, every beat accepted after the reset reaches the merge),
       ``make tap-reset-bench`` (a beat offered at every edge across 24 tap
       resets, none taken from the third edge after the fall, every beat
       taken leaves as an event)
     - passed (bench)
   * - DR-09
     - A clock gate and two mux cells ahead of the tree cost about 100 ps at
       SS, and a tree over 227 um adds about 300 ps. With an insertion of 360
       to 400 ps instead of the 250 ps first assumed, the event outputs miss
       by about 60 ps through an 8:1 read mux, and tap input hold needs about
       300 ps of delay on 288 pins.
     - high
     - The functional clock passes one mux cell, the trees are designed for
       about 300 ps (lowered by DR-18), output budgets take 350 ps,
       ``evt_data`` comes straight from a register beside the pins, and the
       tap inputs are padded with delay cells.
     - The clock tree run on the first placed netlist (insertion at SS for
       all four clocks before the outline is frozen), the skew and insertion
       scripts on the routed database
     - see R03
   * - DR-10
     - The macro's 50 ps hold applies at FF too, while a clock lead made at
       SS shrinks by about 1.7 times at FF. A 40 ps lead at SS is 23 ps at
       FF, and about 950 SRAM inputs miss hold by 1 to 6 ps. A larger lead
       uses most of the 80 ps skew target.
     - high
     - Each SRAM clock pin leads the flops that drive it by 0 to 30 ps, one
       or two hold cells are budgeted on each SRAM input (about 1,500 cells),
       and each facing pair shares a 10 um channel for them.
     - The FF hold report on every macro input with the derate applied, the
       skew script with the macro clock pins included
     - see R03
   * - DR-11
     - A head slot freed by the merge takes four cycles to refill (pointer,
       SRAM read, data register, early compare). With three entries, a header
       with three SACK beats followed by another header loses a cycle, and
       one tap reaches only 0.8 operation per cycle.
     - medium
     - Four head entries per tap.
     - ``test=workload`` with four-beat packets on both taps (ops_per_cycle)
     - passed (bench, ops_per_cycle 1.000)
   * - DR-12
     - Both pointers of a FIFO are at 40 (empty), and ``tap_rst_n`` rises
       after a legal reset as ``core_rst_n`` falls. Each domain sees the
       other's reset flag about two cycles late. The core domain, in reset
       while it still sees the old tap flag, clears the read pointer. The tap
       domain sees the core flag only after its own reset has ended and keeps
       the write pointer at 40, so 40 stale beats are replayed. With a write
       pointer of 100 the occupancy would exceed 64.
     - high
     - The core domain alone decides the clear and holds its answer until the
       tap domain withdraws its request. Tap ready stays low and FIFO reads
       stop until both pointers agree (Resets).
     - ``test=reset_both`` (back-to-back orders, swept over the phases), the
       merge Murphi model
     - passed (bench, merge model)
   * - DR-13
     - A header with last = 0 is followed by another header instead of its
       SACK beat. Closing the open packet is a descriptor error, the second
       header's sequence opens a hole (loss) and its ACK completes an RTT
       sample, which is three events against two reserved. A head released by
       the wait limit together with its ordering error fails in the same way.
     - high
     - Each descriptor or ordering error is a merge operation of its own,
       with its own reservation, issued ahead of the beat that exposed it
       (Merge).
     - ``test=errors``, ``test=silent``
     - passed (bench)
   * - DR-14
     - The flow-read command is in S1 when ``core_rst_n`` alone is asserted.
       The ``clk_cfg`` side is not reset and waits for the result forever.
     - medium
     - A core reset completes an outstanding flow read with ``DONE`` and
       ``ERROR`` set (Resets, and Registers in the interface document).
     - ``test=axi``
     - passed (bench)
   * - DR-15
     - Tap A delivers one beat per ``clk_tap`` cycle (0.92 per core cycle)
       while tap B is idle and sends a heartbeat every 500 core cycles, which
       the order bound allows at the default ``WAIT_LIMIT`` of 1024. A's
       beats wait for B's next heartbeat, so A's 64-entry FIFO is full about
       70 cycles after each heartbeat and ``tap_a_ready`` is low for most of
       the interval.
     - medium
     - A second bound of 48 core cycles on the heartbeat interval, derived
       from the FIFO depth (Heartbeat interval, and Sizes, budgets and
       margins). The integration notes give it to the front end.
     - ``test=silent`` (one tap at line rate, heartbeats every 48 cycles on
       the other, ready never low), ``test=workload``
     - passed (bench, ``test=silent``; 60 cycles fails)
   * - DR-16
     - Both taps at 200GbE line rate carry pure ACKs with one SACK block each
       (70-byte frames, two operations). They ask for 1,111 M operations/s
       against 850 M/s, so both FIFOs fill and the ready outputs fall after
       about 0.5 us.
     - low
     - None in the design. One operation per cycle is the required rate, set
       against minimum-size packets, and the SACK rate of one direction
       follows the data rate of the other, which is far lower. The
       specification states the limit, and the front end holds its beats
       while ready is low.
     - ``test=random`` (back-pressure on the taps, no beat lost)
     - stated limit, no test of its own
   * - DR-17
     - Both pointers of tap A's FIFO are at 40 when both resets are asserted,
       so both are cleared. The write pointer's Gray code falls from 0111100
       to 0000000, four bits at once. If the tap domain withdraws its request
       on the same edge, the core domain can see the withdrawal while two of
       those bits are still old. It reads 0001100, which is binary 8, and
       replays 8 stale beats.
     - high
     - The core domain resumes FIFO reads only three ``clk_core`` cycles
       after it sees the withdrawal, so its synchronized copy of the write
       pointer has settled by then (Resets).
     - ``test=reset_both`` (no beat replayed after a clear), the
       clock-domain crossing check of sign-off
     - passed (bench); metastability not simulated
   * - DR-18
     - In capture the fast clocks pass the controller's clock gate and the
       test-clock OR as well as the mux. From the kit's tables these two
       cells add about 100 ps at SS with RVT cells and 70 ps with SLVT. With
       trees designed for a functional insertion of 300 ps, the capture
       insertion is 370 to 400 ps, over the 350 ps that includes the
       controller. The tap input hold padding, sized from 300 ps, then misses
       in capture by 70 ps or more on 288 pins.
     - high
     - SLVT cells from each clock pin to the tree root, the tree below the
       mux designed for 245 ps at SS (functional insertion about 280 ps,
       capture within 350 ps), and the tap input hold padding sized from 350
       ps, which is 327 ps (Clocks, and Sizes, budgets and margins).
     - The clock tree run on the first placement and the skew and insertion
       scripts on the routed database, in func and capture, tap input hold in
       capture at sign-off
     - see R03
   * - DR-19
     - With ``HOLES`` = 3 at 50,000 cells, 52% utilization gives about 332 x
       66.5 um. The north row of ten macros is 150 um wide and spans x = 91
       to 241 um, while tap A's FIFO pair centred at a quarter spans 70 to 97
       um. Over 5 um of x a 33.6 um and a 28 um macro with their 2 um halos
       stand one above the other and leave 0.9 um, so the strip is closed
       there.
     - high
     - Each FIFO pair is moved outward where needed so that it clears the
       north row by at least 8 um in x (Floorplan). At ``HOLES`` = 2 the
       pairs stay at a quarter and three quarters with 8.4 um to spare.
     - The floorplan check in CI (keep-outs and macro placement) at the
       chosen ``HOLES``
     - passed at HOLES = 2 (floorplan check); HOLES = 3 not placed
   * - DR-20
     - From a random power-up state, ``core_rst_n`` falls and ``tap_rst_n``
       falls 6.9 ns later, both at their minimum lengths. The tap's request
       reaches the core domain one cycle after its reset has ended, so the
       core answers "keep" and both pointers keep their random values (tap A
       write 0, read 80). The FIFO then shows 48 stale beats, or a full FIFO
       that holds tap ready low.
     - high
     - The record clear after a core reset counts as reset for the decision,
       and a clear also empties the head buffer (Resets). At power-up the two
       resets must overlap.
     - ``make reset-start`` (19 overlap orders from random starts, four
       seeds), cases 3 and 11; ``test=reset_both`` (reset pairs and the
       sweep across the 120 and 135 cycle bounds); merge model
     - passed (after the RTL change)

Release 1.1 change
------------------

We reviewed the event mask change against the interface, the specification and the released RTL
and layout in the same way, before the patch was written. The rows below are its findings and
those that the ECO itself found.

.. list-table::
   :header-rows: 1
   :widths: 7 34 7 27 19 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - EC-01
     - ``clk_cfg`` is one segment of 69 flops at the head of chain 0 and no
       other chain has one, so nine mask bits cannot go one to a chain.
     - low
     - The ``clk_cfg`` bits join chain 0's ``clk_cfg`` segment, the
       ``clk_core`` copies go one to a chain (3 to 12). Chain 0 grew to 665
       flops, ten more than the shortest (R09, R10). The ECO script then
       balances the chains: 22 ``clk_core`` flops change chain, each staying
       where it is, until the chains that hold ``clk_core`` flops have 656
       or 657 flops. The three ``clk_tap`` chains keep 655.
     - scan shift through all 16 chains on the ECO layout, new lengths in
       ``runs/r13_chain_balance.rst``
     - passed (R09, R10 unbalanced; R13 balanced)
   * - EC-02
     - The bench already has the twelve runs that the sign-off command
       allows, and the released ``test=axi`` expects ``SLVERR`` from 0x010.
     - medium
     - The mask cases are phases of existing runs, and the patch moves 0x010
       off the unmapped list.
     - the patched bench in ``signoff/bream_ftc_eco1.toml`` and in CI
     - passed (R10)
   * - EC-03
     - With the mask clear and ``evt_ready`` low, eight headers raise 16
       events and none is sent, yet none was dropped: per-code counters minus
       counter 4 is not the masked count while events wait.
     - medium
     - ``STATUS.EVENTS_WAITING``, and the dropped-count procedure in the
       interface.
     - formatter-full phases with the mask clear and with codes masked
     - passed (R10)
   * - EC-04
     - The ``clk_cfg`` leaves lie at x = 42 to 71 um and the formatter near
       x = 220 um, so a flop near its loads would need a 160 um clock stub
       against the ``clk_core``/``clk_cfg`` skew.
     - medium
     - The mask bits stay in ``u_regs`` by the ``clk_cfg`` leaves, and a
       ``clk_core`` copy sits beside the formatter.
     - clock report and setup at SS on the ECO layout
     - passed (R09, R10)
   * - EC-05
     - The effect of a write was defined by an operation's issue cycle, which
       no port shows. A header can issue 12 to 1,024 core cycles after its
       beat is accepted, so a random-mask run had no exact expected stream.
     - medium
     - The rule is per event at the ports. An event whose code bit changed
       between its beat's acceptance and the formatter may be sent or
       dropped, order kept, and the reference model marks it optional.
     - random masks changed during traffic
     - passed (R10)
   * - EC-06
     - The first ECO layout missed setup by 181.6 ps at SS: mask copy,
       inverter, four select levels, keep gate with 128 data selects on it,
       then the release's write-enable decode into the formatter storage.
     - high
     - The lookup reads the copies' inverted outputs, the data selects have
       their own keep gate, each valid polarity has its own gate, and the
       path's cells are SLVT.
     - sign-off timing on the ECO layout
     - passed (R09, R10)
   * - EC-07
     - The waiting flag's gate, placed half way to ``u_regs``, loaded
       ``evt_valid``'s output path, and its port slack fell from 99.5 to
       41.7 ps.
     - medium
     - The flag's gates sit by ``evt_valid`` and the new net carries the
       distance.
     - sign-off timing on the ECO layout
     - passed (R09, R10)

Speed grade at 1.0 GHz
----------------------

The plan of the grade and its limits were read against the requirements, the
specification, the constraints, the run records and the testbench in the same
way. Two findings come from a trial of release 1.1's patched testbench at a
1.0 ns core period (lock, design and bench: 17 of 18 items passed). GR-01 to
GR-03 were measured on the grade's layouts of runs R16 to R20
(``runs/r16_grade_closure.rst``) and on the clean build of run R22.

.. list-table::
   :header-rows: 1
   :widths: 7 34 7 27 19 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - GR-01
     - The block's share of the event output path is 1000 - 450 - 30 =
       520 ps against 611 ps at 850 MHz, and the clock insertion does not
       shrink. ``evt_valid`` had 99.5 ps of port slack, so the release's
       tree leaves about +8 ps in func and the capture tree, about 15 ps
       later, about -8 ps. A 380 ps tree gives -77 ps.
     - high
     - The event output registers are on the closure list from the first
       placement, with a clock arrival of about 280 ps or less at SS in
       func and capture, ``evt_valid``'s register driving its port alone,
       and fast cells allowed there.
     - ``make grade-event-ports`` on R22's layout: the registers at 215.8
       ps at most in func and 267.6 ps at most in capture (nominal SS),
       port slack ``evt_data`` +131.6 and +77.3 ps, ``evt_valid`` +153.3
       and +98.9 ps, ``evt_ready`` +190.7 and +237.2 ps, and
       ``evt_valid``'s register driving its port inverter and one
       isolating buffer alone. The sign-off's port skew check holds these
       registers within 50 ps of the mean (R19 failed it at 55.5 ps).
     - passed (R22)
   * - GR-02
     - The top was given the rest of 2% beyond the block's 1.35% at
       143.8 mA a rail. At about 17% more current the top's own drop grows
       to about 0.76%, so a block at 1.6% puts the sum over 2%.
     - high
     - The grade's limits set the block's drop to 1.2% per rail, and the
       grid over and around the SRAMs, where the 850 MHz drop was, is
       strengthened.
     - sign-off's static drop on the grade: 1.51% and 1.36% with the
       release's grid (R17), 0.94% and 0.90% with M9 straps and the register
       files' M5 straps at half the pitch (R22); the currents per strap
       group are in ``doc/integration.rst``
     - passed (R18, R22)
   * - GR-03
     - SDFHx1's clock-to-output at FF is 54.1 ps in RVT, 45.0 in LVT and
       39.2 in SLVT, so a faster flop takes 9 to 15 ps from each hold path
       it launches. The ``s3_entry`` registers drive up to 512 SRAM write
       inputs that hold within a few ps of 50 ps, and the worst shift hold
       path (+11.7 ps at FF) has no cell between its flops.
     - high
     - SLVT goes on the logic of the critical cones. A register that
       drives an SRAM input or a scan link keeps its threshold unless its
       hold cells are budgeted, and FF hold is read again after each swap.
     - FF hold in every mode on each layout, and ``make grade-hold-table``
       on R22's sign-off run (``runs/r22_hold_table.rst``): no threshold
       swap beyond the repair's own was needed (SLVT 3.16% of cells), the
       registers that launch the worst paths into SRAM inputs and scan
       links are RVT or LVT, and the worst of those paths hold +15.6 ps (SRAM write data) and +12.7 ps (scan link) at FF in every mode
     - passed (R22)
   * - GR-04
     - ``test=reset_core`` measures the event port with both taps sending a
       beat in half of the ``clk_tap`` cycles, about 0.89 beat per ns. That
       is 1.05 beats a core cycle at 850 MHz but 0.89 at 1.0 GHz, so the
       merge runs dry and the port sent 235 events in 256 cycles against at
       least 240.
     - medium
     - The window's taps send a beat in every ``clk_tap`` cycle, 1.56 beats
       a core cycle at 1.0 GHz and 1.84 at 850 MHz, so the merge has a head
       in every cycle at both periods. The bound of 240 in 256 stays.
     - ``test=reset_core`` at 1.176 and 1.0 ns
     - passed (R15)
   * - GR-05
     - At 1.0 ns ``test=reset_core`` reported tap B losing 32 beats of 1528
       to 1594 in one reset, against 28. Tap B waits while tap A's
       descriptor errors go first, so it sent no event between five core
       resets of the edge sweep, whose windows all began at beat 1528. The
       bench charged every lost beat to the first window that held it, 14
       of the 46 lost beats to an earlier reset and 32 to the first of the
       five, though six resets held them.
     - medium
     - Each lost beat is charged to one reset that held it, the window that
       ends first among those with room left, so a charge within every
       reset's limit is found whenever one exists. Two records of one
       reset count once, and the handshake check charges the same way. The
       bound of 28 is counted in core cycles (specification, "Speed grade
       at 1.0 GHz") and holds at both periods.
     - ``test=reset_core``, ``test=reset_tap`` and ``test=reset_both`` at
       1.176 and 1.0 ns, and the random-start reset runs at 1.0 ns
     - passed (R15)

Derivative with three open holes per flow
-----------------------------------------

We read the derivative's plan, its limits and its flow settings against the
requirements, the specification and the records of release 1.1 and the grade
in the same way.

.. list-table::
   :header-rows: 1
   :widths: 7 34 7 27 19 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - DV-01
     - A drop limit of 1.2% on both rails gives the chip more than 2% on
       ``VSS``. The plan took the top's share from ``VDD`` alone (0.65% at
       143.8 mA). Release 1.1 left the top 0.78% on ``VSS``, which is 0.90%
       at the derivative's 166 mA, so a block at 1.2% on ``VSS`` sums to
       2.10%. The 1.0 GHz grade's limit of 1.2% had the same fault (0.91%
       and 2.11% at its 17% more current). Its R22 figures of 0.94% and
       0.90% were within the per-rail shares.
     - high
     - The derivative's limit is 1.0% per rail, set by the tighter rail, and
       the grade's limit is corrected to 1.0%. The integration notes give
       the top its share per rail.
     - sign-off's static drop check on the derivative's routed layout:
       0.834% on ``VDD`` and 0.851% on ``VSS`` against 1.0% (R29); on the
       grade: the check alone on R22's layout passed at 0.939% and 0.896%
       against 1.0% (R26)
     - passed (R29)
   * - DV-02
     - The plan fixed the outline before the RTL that it is sized from was
       frozen. A timing patch that adds 1% of the cells after that (about
       83 um2 on R24's 8,349 um2 of cells and taps) leaves the frozen RTL at
       51.65% instead of 51.3%, in an outline derived from other RTL, and no
       placement of the frozen RTL measured it.
     - medium
     - A trial placement comes first, any RTL patch lands before the
       derivative's RTL freeze, and the outline is derived from the first
       placement of the frozen RTL and locked before routing. After that,
       timing is closed by physical means only.
     - the derivative's placement record, which names the frozen RTL's
       commit and its utilization (``runs/r24_holes3_placement.rst``), and
       sign-off's ``goals`` check on the routed layout against the outline
       in the locked limits (R29)
     - passed (R24, R29)

Centred at a quarter and three quarters of the width, tap A's FIFO pair would
overlap the five-pair row. Each pair is therefore placed from the 8 um rule.
At 10 um from the row's macros (R24) the snap to the macros' track phase moved
tap A's pair 0.432 um towards the row, 7.568 um outside the halo, which the
floorplan check failed. At 10.5 um (R25) it lies 8.432 um outside the halo.
This is the ``HOLES`` = 3 case of DR-19.

Power recovery by clock gating
------------------------------

We read the plan of the clock-gated release against the requirements, the specification and
release 1.1's records in the same way.

.. list-table::
   :header-rows: 1
   :widths: 7 34 7 27 19 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - LP-01
     - A merge-side superset does not cover every scoreboard read. A flow
       read issues with both taps idle, so read gates on "a head waiting"
       stay closed and the flow read returns another connection's record.
       A superset sampled in the read's own cycle also loses the read of a
       tap's last buffered header.
     - serious
     - The scoreboard read gates take ``op_valid`` exactly. Only the groups
       loaded from the merge's loop (operation, marks, open packet, head
       entries) take a registered superset and keep their hold muxes.
     - the activity bench's flow reads with both taps idle and lone headers
       after an idle gap; the fault ``read_gate_on_waiting_heads_activity``,
       which the locked bench misses and the activity bench catches (R34)
     - passed (R34)
   * - LP-02
     - Slot content is written at three places in the rules (RTT sample
       start, gap opened by a loss, gap trimmed by a partial fill). Enables
       built from opens and closes miss the trim and the RTT start.
     - serious
     - A write flag per direction and slot from those three branches,
       registered with ``s3_entry``, turned as the entry is and joined
       with the record clear (``doc/spec.rst``, "Clock gating").
     - the faults ``rtt_start_not_written``, ``loss_gap_not_written`` and
       ``trim_not_written``, caught by the locked bench; the activity
       bench's trim cases with old copies and its hole SRAM content check
     - passed (R34)
   * - LP-03
     - The FIFO saving was overstated: 4 x 2.10 x 0.45 + 4 x 2.29 x 0.50 is
       8.4 mW, not 8.8.
     - minor
     - Budget corrected to 78 to 80 mW in the specification.
     - sign-off's power on the workload: 76.48 mW against 82.0, SRAM
       Liberty power 36.3 mW against release 1.1's 55.9 (R34,
       ``runs/r33_lp_layout.rst``)
     - passed (R34)
   * - LP-04
     - A 2% drop limit ignores the top's share: at about 114 mA the top
       takes 0.52% on ``VDD`` and 0.62% on ``VSS``.
     - minor
     - The locked limit is 1.3% per rail.
     - sign-off's static drop check: 0.983% on ``VDD`` and 0.890% on ``VSS``
       at 109.3 mA a rail (R34)
     - passed (R34)
   * - LP-05
     - The clock controller netlist bench follows buffers and inverters
       only, so it never checks a sink behind a gate, SRAM clock pins
       included.
     - minor
     - The leaf walk passes through the functional gates with their
       enables held on and ranks every sink, SRAM clock pins included
       (``make lp-clock-ctrl-netlist``), and a bad input that gates a leaf
       off fails it.
     - the bench on R33's layout: passes at FF; at SS the latest tap leaves
       lagged the port by 352 to 359 ps against 350 ps (falling edges,
       which the clock report does not rank). On R38's layout, with the
       clock entry cells at the tree's threshold, it passes at SS (latest
       lags 325 ps core, 294 ps tap) and FF, and the gate-off bad input
       fails it; R39 and R42 ran it in ``make signoff``. With the
       ``clk_cfg`` tree's leaves added (``bca9314``) it passes on the same
       layout, those leaves at up to 348 ps at SS once the farthest is
       taken by its latest edge of either kind (R43, R44)
     - closed
