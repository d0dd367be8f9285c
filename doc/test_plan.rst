Bream-FTC test plan
===================

We verify Bream-FTC at its ports with one self-checking testbench,
``tb/bream_ftc_tb.sv``, written from the Bream-FTC specification and the
Bream-FTC interface document. Its reference model (``tb/ftc_ref_pkg.sv``)
holds the merge rules, the scoreboard rules, the event words and the
counters, and its stimulus package (``tb/ftc_stim_pkg.sv``) builds TCP
traffic of many connections on one timeline for both taps. The sign-off
command runs the bench in Verilator, once per run listed in ``design.json``,
on the RTL and on the synthesized and final netlists, and uses the same runs
for its coverage and mutant checks.

Checks
------

Every run checks the ports in every cycle, as well as the traffic.

* Each event is compared with the model. The order of a tap's own events is
  exact, and events whose place among both taps is fixed by the merge rules
  are also checked in their global order.
* Runs that reset the design in traffic send beats that each give one
  descriptor error and carry their tap and a running id. Ids must rise on
  each tap, every event must name an accepted beat, and a beat may be missing
  only inside a window that its reset allows.
* Tap ready is low while ``tap_rst_n`` is low and in the two cycles after it
  rises, ``evt_valid`` is low while ``core_rst_n`` is low, the AXI ready
  outputs are low while ``cfg_rst_n`` is low, an event is held while
  ``evt_ready`` is low, and AXI responses follow their requests as the
  interface document says.
* Counters are read through snapshots and compared with the model, and flow
  reads are compared with the model's records.

No output is judged before its own domain's reset has acted, that is before
the third clock edge with the reset port low. This lets the same bench run
from a random start.

Bench runs
----------

Figures are from the sign-off run of the bench, coverage and mutant checks on
the working tree after commit d87e6b7 (listed under "Figures").

==============================  ============================================================================
Run                             Covers
==============================  ============================================================================
``test=workload``               1,800 packets on 128 connections with both taps held back by ready; operations
                                per core cycle between two snapshots (at least 0.99), and the activity for power
``test=random,seed=1``, ``2``   random traffic on 24 connections with loss, retransmits, SACK blocks, duplicate
                                ACKs, SYN, FIN, RST and heartbeats, ``evt_ready`` high 60% of cycles; flow reads
                                during traffic on one connection
``test=errors``                 every descriptor error (orphan SACK, reserved kind, packet not closed, header
                                closed by a heartbeat, five SACK beats, orphan while the other tap has a packet
                                open), then 300 error beats in traffic
``test=wrap``                   timestamps across 2^48 and sequence numbers across 2^32, a tap with heartbeats
                                only, numbers exactly 2^31 apart
``test=learned``                connections from their handshake, a core reset mid-connection, a 1 ms round
                                trip, retransmitted SYN, FIN, flow index reuse, RST
``test=axi``                    register reset values, read-only registers, strobes, unmapped addresses, a read
                                and a write in one cycle, held responses, STATUS in a tap reset, flow reads while
                                busy and in traffic, snapshots with clear, two SNAPSHOT writes back to back, a core
                                reset during a flow read, ``cfg_rst_n`` in each of 14 ``clk_core`` cycles of a
                                flow read, a flow read pending through the record clear after ``cfg_rst_n``, and
                                ``FLOW_CMD`` written while a dropped read still waits
``test=reset_core``             16 core resets at minimum length in traffic with the exact release latency, the
                                event port rate, and the sweep of 40 core resets across the pointer crossings
``test=reset_tap``              16 tap resets at minimum length, half with a second reset before the answer is
                                taken, the sweep of 40 tap resets across the pointer crossings, and the exact
                                cycle of the first FIFO read after a tap reset at 12 phases
``test=reset_both``             40 combinations of core and tap resets (together, one after the other, a tap
                                reset inside a core reset, two core resets in one handshake), and the sweep of 64
                                core resets across the steps of the pointer-clear handshake
``test=directed``               two events from one header, ties at one timestamp at 14 crossing offsets, a core
                                reset inside a packet, saturating counters, four-beat packets, forwarding from
                                S3, the history registers and the SRAM, a core reset with beats waiting, a full
                                formatter, and capture in test mode
``test=silent``                 the wait limit on each tap, the time marks cleared by a core reset (with each
                                tap as the live one), the wait limit with a packet open, heartbeats every 48
                                cycles at line rate
==============================  ============================================================================

Resets across the clock crossings
---------------------------------

The sweeps place a reset edge a further step after a beat is accepted, at an
odd number of picoseconds from the beat's ``clk_tap`` edge, so that no reset
edge meets a clock edge. The beat is written on the next ``clk_tap`` edge,
its write pointer passes two ``clk_core`` flops and a binary register, and
its read pointer passes two ``clk_tap`` flops and a register on the way back
to ready. With the taps busy at nearly the merge's rate, both passages are
under way in almost every cycle, so each step moves the edge across another
phase of both of them.

=====================================  =================================  ============================================
Transfer                               Reset edges                        Run and sweep
=====================================  =================================  ============================================
write pointer into ``clk_core``,       ``core_rst_n`` fall and rise       ``test=reset_core``: 40 steps of 0.37 ns,
three ``clk_core`` cycles                                                 0.013 to 14.4 ns after a beat
read pointer into ``clk_tap``,         ``core_rst_n`` fall and rise       same sweep
three ``clk_tap`` cycles
both pointers                          ``tap_rst_n`` fall and rise        ``test=reset_tap``: 40 steps of 0.31 ns,
                                                                          0.013 to 12.1 ns after a beat
pointer-clear handshake, each step     ``core_rst_n`` fall and rise       ``test=reset_both``: 64 core resets from
below                                                                     14 ns before to 24 ns after the tap reset
FIFO reads resumed                     ``tap_rst_n`` rise                 ``test=reset_tap``: exact cycle, 12 phases
=====================================  =================================  ============================================

The handshake steps, measured after the fall of ``tap_rst_n`` in
``test=reset_both`` with the core reset clear of them, are below. A core
reset of minimum length spans 9.4 ns and one of twice the minimum 18.8 ns, so
between them the falls (-14 to 23.8 ns) and rises (-4.6 to 42.6 ns) of the
sweep meet every step.

================================================  ==============
Step                                              Time (ns)
================================================  ==============
request set on the tap side                       3.8
request seen by the core domain                   5.1 to 5.8
``tap_rst_n`` rises                               10.2
tap reset over on the tap side                    14.1
seen by the core domain                           15.6 to 16.4
answered                                          18.0 to 18.7
answer seen on the tap side, request withdrawn    20.5, 21.7
withdrawal seen by the core domain                23.4 to 23.9
FIFO reads resumed                                26.9 to 27.4
answer withdrawn, handshake over                  28.1 to 32.0
================================================  ==============

Where the specification fixes the outcome of the handshake, the sweep checks
it. Pointers kept (``core_rst_n`` high from three ``clk_core`` cycles before
the fall of ``tap_rst_n`` until eight after its rise) lose at most the beat
in the input register and the operations in flight, and pointers cleared
(``core_rst_n`` low from the fall of ``tap_rst_n`` until three cycles after
its rise) give no event from a beat accepted before the reset. Of the 64
resets, 5 give a cleared outcome, 8 a kept one, and 51 fall in between,
where both pointers of a FIFO must still agree, which the beat ids show.

The FIFO resume check holds ten beats on each tap behind ``CTRL.ENABLE``
during a tap reset, so the FIFOs are kept with beats in them. The core domain
sees the withdrawal on the second ``clk_core`` edge after ready rises and
resumes reads three cycles later. The first beat from the FIFO must leave on
the 14th ``clk_core`` edge after the withdrawal was seen, and tap A's before
tap B's. After a clear the FIFO is empty, and beats written after the
withdrawal reach the core domain after the reads have resumed, so the resume
cycle shows only after a kept handshake.

Resets from a random start
--------------------------

``make reset-start`` (``tb/reset_start.mk`` and ``scripts/reset_start.sh``)
runs the bench in the simulator with every flop and SRAM of the design at a
random value, four seeds for each case. The reset ports are high at the
start. From 40 ns the three resets are applied at exactly their minimum
lengths (8 cycles of ``clk_core``, ``clk_tap`` and ``clk_cfg``) in the case's
order, and the bench checks that order. The cases are all 17 orders in which
the three resets can overlap at these lengths (which asserts first, which
releases first), all three asserted at once, and ``cfg_rst_n`` alone, after
which the registers are checked and the core and tap resets follow together.
The design's own assertions are left out of these runs, because they presume
that a reset has already acted.

After the resets the bench checks that both taps are ready within 12
``clk_tap`` cycles of the release of ``tap_rst_n``, that every register
holds its reset value 150 ``clk_core`` cycles after the release of
``core_rst_n``, that flow reads return cleared records, and then runs random
traffic on 16 connections against the model, with ``cfg_rst_n`` alone at its
minimum length in the middle of it. A case fails on any bench failure, a
simulator error, a missing log or a time-out (300 s).

Two cases fail, and stay in the list as a known miss:

======================================  ======================================================================
Case                                    Result
======================================  ======================================================================
``cfg,core,tap/core,cfg,tap``           ``tap_rst_n`` falls 6.9 ns after ``core_rst_n``. The core domain first
                                        sees the pointer-clear request 1.2 ns after its own reset has ended,
                                        so it keeps the FIFO pointers, which still hold their random start
``core,cfg,tap/core,cfg,tap``           the same, with ``tap_rst_n`` 8.9 ns after ``core_rst_n``
======================================  ======================================================================

In both, seed 1 gives events that the model does not expect and seeds 2 to 4
leave tap ready low, because the random write and read pointers show a full
FIFO. The specification allows either outcome of the handshake for these
overlaps, and its minimum lengths cannot meet its own condition for a
clear, since ``core_rst_n`` would have to stay low until three ``clk_core``
cycles after ``tap_rst_n`` rises (13.8 ns against 9.4 ns). From a random
start, a kept outcome leaves the FIFOs with random pointers. This needs a
decision in the specification or the RTL. The other 68 runs pass.

A reset that is too short is caught. With
``tests/cases/reset_start_short.cases`` (all three resets for two cycles)::

    make reset-start RESET_START_CASES="$(cat tests/cases/reset_start_short.cases)"

every seed fails: in three seeds the taps are not ready within 12 cycles of
the release, and in the fourth the traffic never drains.

Project checks
--------------

==============================  ====================================================================
Check                           Covers
==============================  ====================================================================
``make reset-start``            the resets at minimum length from random starts, above
``make clock-ctrl-bench``       each clock controller passes exactly two full-width pulses per
                                capture and stays quiet in shift, in Verilator from random flops
                                and in the simulator from unknown flops
``make xcheck``                 four-state simulation: no control output unknown after the
                                minimum-length resets, with ``scan_clk`` running and held low
``make scan-shift``             a shift through every scan chain of a stage's netlist
``make model``                  the Murphi models of the merge messages and the scoreboard pipeline
==============================  ====================================================================

Mutants and coverage
--------------------

The mutant check draws its mutants from a fixed seed. Each survivor of run R05
(28 of 30 and 17 of 20 caught) has a case aimed at it, or the reason for none.
Mutants 92, 93 and 108 are now caught by the runs named below.

=========  ================================================  =====================================================================
Mutant     Change                                            Case
=========  ================================================  =====================================================================
9          test mode inverted at a scan output gate          none: the gate's chain input is tied low in the RTL until scan
                                                             stitching, so the gate's output is 0 either way (equivalent in RTL)
29         tap B's request dropped for one ``clk_tap``       none that the specification allows, see below
           cycle by a tap reset while the answer is awaited
92         tap B's time mark valid flag inverted             ``test=silent``: tap A live after a core reset, with tap B's old
                                                             mark later than tap A's headers
93         tap B's settle count steps 0 to 3                 ``test=reset_tap``: exact cycle of the first FIFO read after a tap
                                                             reset, and tap A's beat before tap B's
108        ``cfg_rst`` lost from the flow-read request       ``test=axi``: a flow read pending through the record clear after
                                                             ``cfg_rst_n`` must go ahead of the held traffic
=========  ================================================  =====================================================================

Mutant 29 changes the request only when a second tap reset arrives after the
first one has ended and before its answer has reached the tap domain. The
core domain then sees the request low for one or two cycles, in which its
settle count moves but never reaches three, so the FIFO reads stay held and
the answer is unchanged. The only outcome it can change is the pointer
clear, and only if the core domain's reset ends inside those cycles. That
core reset must start after the first handshake was decided, or the first
handshake clears the pointers already, and at its minimum length of 8
``clk_core`` cycles it is still running for more than two cycles after the
second request arrives. In a trial outside the bench, 2,560 combinations
of a second tap reset (0 to 9 ns after the first) and a core reset (-6 to
13.5 ns), both at minimum length, gave the same port trace with and without
the mutant. With a core reset of 3 cycles, below the minimum, the traces
differ. We therefore count it as not observable within the specification's
reset lengths.

The lines of ``ftc_stats`` that mark a flow read dropped by ``cfg_rst``
(reached by no run before) are reached by the ``cfg_rst_n`` cases of
``test=axi``.

Figures
-------

The figures below come from ``signoff run signoff/bream_ftc.toml --only
bench,coverage,mutants`` and ``make reset-start`` on the working tree after
commit d87e6b7. The gate-level check (``--only gatesim``) passed all 24 of
its items with the same bench.

=====================================  ===============================================
Figure                                 Value
=====================================  ===============================================
bench runs passing                     12 of 12
Verilator run time of all 12 runs      0.74 s (limit 40 s)
line coverage                          100% (713 of 713)
branch coverage                        100% (298 of 298)
mutants caught, all                    28 of 30 (93.3%), survivors 9 and 29
mutants caught, control                20 of 20 (100%)
random-start runs passing              68 of 76 (the two cases above fail)
=====================================  ===============================================

The draw is not the same in every run of one tree. An earlier run of the same
bench drew a mutant that this one does not (``ftc_ingress`` line 224,
``settle != 2'd3`` stuck at 0 in tap A's ``clear_core``, caught by
``test=errors``) as number 0, and every other number moved up by one, so that
run did not draw mutant 29 above and caught 29 of 30.
