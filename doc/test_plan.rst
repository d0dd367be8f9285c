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
  rises. After a tap reset each tap's ready rises within 12 ``clk_tap``
  cycles, and the two taps at most one cycle apart, because each tap has its
  own handshake. ``evt_valid`` is low while ``core_rst_n`` is low, the AXI ready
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
the working tree after commit 2719fd6 (listed under "Figures").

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
                                reset inside a core reset, two core resets in one handshake), the sweep of 64
                                core resets across the steps of the pointer-clear handshake, and 15 tap resets
                                across the end of the record clear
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
end of the record clear                ``tap_rst_n`` fall                 ``test=reset_both``: 15 tap resets, 117.5 to
                                                                          140 ``clk_core`` cycles after a core reset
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

The bench takes the outcome of every tap reset that meets a core reset from
their port edges, by the clear and keep rules of the specification (Resets),
and checks it where the rules fix it.

Kept pointers lose at most the beat in the input register, and each core
reset drops at most the 28 beats that it finds in flight. Cleared pointers
give no event from a beat accepted before the tap reset once the handshake is
over. Where either outcome is legal, both pointers of a FIFO must still agree.
A clear loses what was in the FIFO and the head buffer at the decision, which
is a run of beats ending with the last one accepted before ready fell, so
every lost beat must belong to such a run or to a core reset's drops. A
pointer cleared alone shows instead as replayed or skipped beats, which the
rising ids catch. These checks are made on every tap FIFO once the traffic
has drained.

==============================  =========  =======  ======
Cases in ``test=reset_both``    cleared    kept     either
==============================  =========  =======  ======
40 reset combinations           32         0        8
64 handshake steps              41         7        16
15 record clear gaps            2          3        10
==============================  =========  =======  ======

The combinations are cleared except where the core reset follows the release
of the tap reset. In the handshake sweep every core reset that falls before
the tap reset ends gives a clear, because the record clear after it counts
as reset. The record clear sweep places the fall of ``tap_rst_n``
117.5, 119.6, 121.0 and on in steps of 1.4 to 133.6, then 135.2, 136.8 and
140 ``clk_core`` cycles after the rise of a minimum core reset, so the second
gap lands just within the 120-cycle clear and the thirteenth just beyond the
135-cycle keep. In the run under "Figures" the lost beats show the pointers
cleared at gaps up to 123.8 cycles and kept from 125.2, on both taps. The
bench also checks that the tap resets of ``test=reset_tap`` are far enough
from every core reset for its kept windows to hold.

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

Two cases failed before the record clear counted as reset for the
pointer-clear decision (DR-20 in the design review table), and stay in the
list:

======================================  ======================================================================
Case                                    Result before the change
======================================  ======================================================================
``cfg,core,tap/core,cfg,tap``           ``tap_rst_n`` falls 6.9 ns after ``core_rst_n``. The core domain first
                                        saw the pointer-clear request 1.2 ns after its own reset had ended,
                                        so it kept the FIFO pointers, which still held their random start
``core,cfg,tap/core,cfg,tap``           the same, with ``tap_rst_n`` 8.9 ns after ``core_rst_n``
======================================  ======================================================================

In both, seed 1 gave events that the model did not expect and seeds 2 to 4
left tap ready low, because the random write and read pointers showed a full
FIFO. Both request edges now fall in the record clear, so both cases clear
the pointers, and all 76 runs pass (see "Figures").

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
``make sync-jitter-bench``      every bench run, three times, with a synchronizer model that takes
                                a pointer bit changing within 0.4 ns of the edge old or new at
                                random, so that a pointer crossing that is not Gray-coded shows
``make event-ports``            the event output registers' clock arrival at SS in func and
                                capture (280 ps at most on the grade), the port slack of
                                ``evt_data``, ``evt_valid`` and ``evt_ready``, and that
                                ``evt_valid``'s register drives its port path and one isolating
                                buffer alone
``make hold-table``             the worst FF hold into the register file inputs and scan links of
                                a sign-off run, by mode, and that no register launching one of
                                them is SLVT with less than 25 ps
==============================  ====================================================================

The jitter model leaves the one-bit and two-bit synchronizers exact. In a
trial with the request and answer synchronizers jittered as well, and each
instance drawing its own sequence, 4 of the 36 runs failed. The first FIFO
read after a tap reset came one ``clk_core`` cycle later than the bench
expects (edge 15), or on tap B before tap A, and the two taps' ready
outputs rose two ``clk_tap`` cycles apart (8 and 10). The specification
bounds only each tap's ready, and counts the resume from the cycle in which
the core domain sees the withdrawal, so both are legal with real
synchronizers. The bench keeps the exact figures of the two-flop model.

Mutants and coverage
--------------------

The mutant check draws its mutants from a fixed seed, and the draw follows
the RTL. Each survivor has a case aimed at it, or the reason for none. Of
two runs on the working tree after commit 2719fd6, the first drew the same
30 and 20 mutants as the run before the RTL change (only line numbers in
``ftc_ingress`` moved) and left survivors 9 and 29, with 28 of 30 and 20 of
20 caught. The second drew the other set described under "Figures" and left
survivor 9 alone. Mutants 92, 93 and 108 are caught by the runs named below.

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
clear, and only if the core domain's reset and record clear end inside those
cycles. They must start after the first handshake was decided, or the first
handshake clears the pointers already, and together they last at least 138
``clk_core`` cycles, so they are still running long after the second request
arrives.

``make mutant-trial`` (``tb/mutant_trial.sv``, ``scripts/mutant_trial.sh``) tries this on the
released RTL, with the record clear counting for the decision. The original design and a renamed
copy with the mutant in its ``u_ingress_b`` (``tests/cases/mutant_request_b.patch``) run side by
side from the same random start, and every port is compared in every cycle. The trial sweeps a
second tap reset 0 to 9 ns after the first (32 steps) against a core reset from -6 to 13.75 ns
(80 steps), both at minimum length, once with the core reset's own edge and once with the end of
the record clear after it in that window. Eight seeds of other reset orders (core first, tap
first, overlapping, back to back) and 100 random starts follow, with traffic on both taps and
``STATUS`` read back to back throughout. In 4,876 episodes the mutated line computed a different
value. In all 6,204 episodes within the
specification's reset lengths the mutant gave the original trace, and the copy without the
mutant gave it too. A tap reset of one ``clk_tap`` cycle, below the minimum, changed the trace in
24 of 33 episodes (tap ready differs 5.6 ns after the second reset falls), so the comparison is
seen to fail. A core reset of 3 cycles, the old trial's control, changed none, because it still
starts the record clear, which now counts for the pointer-clear decision. We therefore count the mutant as not observable within the
specification's reset lengths, and no directed test can kill it.

The lines of ``ftc_stats`` that mark a flow read dropped by ``cfg_rst``
(reached by no run before) are reached by the ``cfg_rst_n`` cases of
``test=axi``.

Figures
-------

The figures below come from the second ``signoff run signoff/bream_ftc.toml
--only design,bench,coverage,mutants``, ``--only gatesim``, ``make
reset-start`` and ``make sync-jitter-bench`` on the working tree after commit
2719fd6.

=====================================  =====================================================
Figure                                 Value
=====================================  =====================================================
bench runs passing                     12 of 12
Verilator run time of all 12 runs      0.67 s (limit 40 s)
line coverage                          100% (713 of 713)
branch coverage                        100% (298 of 298)
mutants caught, all                    29 of 30 (96.7%), survivor 9
mutants caught, control                20 of 20 (100%)
gate-level runs, synthesized netlist   12 of 12, each from three random starts and all ones
gate-level runs, final netlist         11 of 12, ``test=reset_both`` fails
random-start runs passing              76 of 76
jitter bench runs passing              36 of 36, 49,129 late pointer bits taken old
=====================================  =====================================================

The final netlist comes from a layout made before commit b605d77, so it still
decides the pointer clear on the core reset alone. It fails
``test=reset_both`` at the first reset combination in which ``tap_rst_n``
falls just after the release of ``core_rst_n``, as the RTL before that
commit does. The layout must be rebuilt from the current RTL.

Before commit b605d77 the RTL fails ``test=reset_both`` in the same place,
with beats from before the tap reset leaving after the clear, and so does the
current RTL changed to keep the head buffer through a clear.

The draw is not the same in every run of one tree. The second run drew a
mutant that the first does not (``ftc_ingress`` line 228, ``settle != 2'd3``
stuck at 0 in tap A's ``clear_core``, caught by ``test=errors``) as number 0,
and every other number moved up by one, so it did not draw mutant 29 above
and caught 29 of 30. The first run caught 28 of 30, with survivors 9 and 29,
and took 0.85 s for the 12 runs.

Release 1.1
-----------

The event mask is checked by ``eco/tb.patch``, which make applies with the RTL patch to a copy in
``build/eco1/src``. The reference model learns the mask: an event whose code bit did not change
between its beat's acceptance and the formatter is sent exactly when the bit is clear, and any
other event is optional, so the model takes it sent or dropped and keeps the order either way.
Per-code counters still count every event raised, and counter 4 the events sent. The cases are
phases of the existing runs, because the sign-off command allows twelve.

=================  ==========================================================================
Run                Release 1.1 phases
=================  ==========================================================================
``test=axi``       ``EVENT_MASK`` reset value, each bit alone, bits 0 and 31:10 reading 0, the
                   byte strobes (bits 7:1 with strobe 0, 9:8 with strobe 1), 0x014 in place of
                   0x010 on the unmapped list, ``EVENTS_WAITING`` with one event in the output
                   register and then a second in the FIFO, the mask kept through a core reset,
                   and ``cfg_rst_n`` during traffic with codes masked
``test=random``    random ``EVENT_MASK`` writes during traffic (24 and 25 writes in the two
                   seeds), with optional events marked by the model
``test=errors``    a mask write against a stream of one event per ``clk_core`` cycle, on 12
                   points: the last event kept is taken on the third ``clk_core`` edge after the
                   write, and the first after a clear on the fourth
``test=directed``  the formatter full with the mask clear (16 events wait, none dropped), both
                   codes masked while they wait (all 16 still sent), the formatter full with
                   RTT masked (the dropped count reads 20 once ``EVENTS_WAITING`` is 0), and an
                   ACK event behind a masked data event for codes 1, 2, 3, 4 and 7 (sent)
``test=learned``   a core reset with codes masked (the waiting events go, the mask is kept),
                   and every code masked from reset with ``evt_ready`` low: 3,126 operations in
                   3,126 cycles, and ``evt_valid`` never rises
=================  ==========================================================================

Six faults of the change are planted in the patched copy by ``signoff/bream_ftc_eco1.toml``, and
the patched bench catches each:

==================================================  =================  ==============================
Fault                                               Run                Seen as
==================================================  =================  ==============================
mask applied by clearing each event's valid         ``test=directed``  a stale entry sent in place of
                                                                       the ACK's RTT event
mask applied at the FIFO's output                   ``test=directed``  formatter full not drained
``EVENTS_WAITING`` blind to the output register     ``test=axi``       ``STATUS`` reads 0 with one
                                                                       event waiting
copy one ``clk_core`` cycle late                    ``test=errors``    last event on edge 4, not 3
bits 9:8 written with strobe 0                      ``test=axi``       ``EVENT_MASK`` reads 0x3FE
mask ignored                                        ``test=random``    a masked event sent
==================================================  =================  ==============================

Weak points of these phases:

- The edge check takes an event to leave the formatter two edges after it enters the FIFO, as
  the release 1.0 bench does.
- Events of beats accepted while a mask write or ``cfg_rst_n`` is under way are optional, so the
  exact edge at which ``cfg_rst_n`` clears the mask is not measured.
- The every-code-masked phase raises few events and alone could not tell a mask at the FIFO's
  entry from one at its output. The formatter-full phases do.
- The gate-level runs, ``make reset-start`` and ``make sync-jitter-bench`` were not run on the
  patched copy.

In run R11 the patched bench passed all 12 runs with 100% of lines and branches covered, and
caught 28 of 30 drawn mutants and 20 of 20 control mutants. The survivors are 10, the scan output
gate's input that the RTL ties low, and 25, tap B's request mutant, which the trial above finds
not observable.

Speed grade at 1.0 GHz
----------------------

The same testbench, release 1.1's patched copy, runs at both core periods. The sign-off command
passes the period of ``clk_core`` from the design description as ``+period_ns``, and the bench
derives ``clk_cfg`` as half the core rate. ``signoff/bream_ftc_1g.toml`` runs it on the grade's
copy (``make grade-src``) at 1.000 ns, and ``signoff/bream_ftc.toml`` and
``signoff/bream_ftc_eco1.toml`` at 1.176 ns. Every bound of the bench is in cycles of its own
clock or derived from the period, and the reset sweeps place their edges an odd number of
picoseconds from a ``clk_tap`` edge, which meets no clock edge at either period.

A first run at 1.0 ns failed ``test=reset_core`` twice (design review GR-04 and GR-05). The bench
changed in three places:

- The event-rate window of ``test=reset_core`` now runs with a beat on both taps in every
  ``clk_tap`` cycle, where it had gaps in half of them. The gaps gave 0.89 beat per core cycle
  at 1.0 GHz, below the one event per cycle that the window measures, and the port sent 235
  events in 256 cycles. The taps now offer 1.56 beats a core cycle at 1.0 GHz and 1.84 at
  850 MHz, and the bound of 240 in 256 stays. Both periods give 256 in 256.
- The id check and the handshake check charge each lost beat to one reset that held it. Tap B
  waits while tap A's descriptor errors go first, so it can send no event between several core
  resets, and their windows then start at the same beat. The old check charged every lost beat
  to the first window that held it and so reported 32 beats in one reset where six resets held
  them. The beats are now charged in id order, each to the window that ends first among those
  with room left, which finds a charge within every reset's limit whenever one exists. Two
  records of one reset (the clocked driver's and the handshake record's) count once.
- ``test=directed`` has a case in which an ACK short of an RTT sample's end issues three cycles
  after the data segment, so its entry comes from the second history register, and the next
  ACK must complete the sample. It kills a mutant of that register's hole-acked compare, which
  the grade's copy drew and no run caught.

==============================================  =======================  =======================
Figure (run R15)                                1.176 ns                 1.0 ns
==============================================  =======================  =======================
bench runs passing                              12 of 12                 12 of 12
``test=reset_core`` event window                256 events in 256        256 events in 256
least per-reset drop that explains the losses   6 (``reset_core``),      6 (``reset_core``),
                                                3 (``reset_both``)       3 (``reset_both``)
line and branch coverage, patched copy          100%, 730 and 310        100%, 730 and 310
mutants caught, all and control                 28 of 30, 20 of 20       29 of 30, 20 of 20
==============================================  =======================  =======================

The figures at 1.176 ns are release 1.1's configuration. Release 1.0's bench on its own RTL
caught 28 of 30 and 20 of 20 with 100% of 713 lines and 298 branches. The survivors are the scan
output gate's input that the RTL ties low and tap B's request mutant (above), and at 1.0 ns the
scan output gate's alone.

The limit of 28 beats per core reset is checked to bite: with the limit set to 5 in a scratch
copy, ``test=reset_core`` at 1.0 ns fails with ``tap 0 beat 3119 is lost beyond the limits of the
reset windows that hold it``. The fault ``core_reset_empties_fifo``
(``tests/cases/faults/core_reset_empties_fifo.patch``), in which a core reset moves the read
pointers to the write pointers, fails ``test=reset_core``, ``test=reset_both``,
``test=directed`` and ``test=axi`` at 1.0 ns.

The mutant draw is not the same from run to run of the same sources. Release 1.0's RTL in the
working tree drew the scan output gate mutant alone as a survivor, and in the clean checkout of
R15 also tap B's request mutant (number 26). The grade's copy drew a hole-acked mutant of the
second history register in one run, which the new directed case then caught, and tap B's request
mutant in another. The cause was not found, and every draw met the bars.

The project's own checks take the core period as a make variable (``CLOCK_CTRL_CORE_PERIOD_PS``,
``CORE_CLK_PERIOD`` in ps for scan shift, the four-state check and scan enable,
``RESET_START_PERIOD_NS``, ``SYNC_JITTER_PERIOD_NS``, ``MUTANT_TRIAL_PERIOD_NS``) and, where they
run the design's bench, the design description (``*_DESIGN``). The ``grade-*`` targets of
``grade/grade.mk`` run them on the grade's copy at 1.0 ns.

==================================================  ===========================  ===========================
Check (run R15 unless noted)                        1.176 ns                     1.0 ns
==================================================  ===========================  ===========================
clock controllers, in both simulators               10 captures of 2 pulses      10 captures of 2 pulses
resets from random starts, 19 cases and 4 seeds     76 of 76 runs                76 of 76 runs
late synchronizer bits, 12 runs and 3 seeds         36 of 36 runs                36 of 36 runs
mutant trial of tap B's request                     6,204 episodes, none differ  6,204 episodes, none differ
four-state check after the minimum resets           pass                         pass
scan shift, release 1.0 and 1.1 layouts (dev runs)  856 and 857 cycles, pass     856 and 857 cycles, pass
==================================================  ===========================  ===========================

The clock controller bench also checks that both controllers stay quiet in shift.

Each list of reset cases is written by ``tests/cases/reset_start_cases.py`` for its period, with
the assertion and release orders of the first hand-placed list and every fall and minimum-length
rise 60 ps or more from every clock edge. The hand-placed list broke that rule (a ``tap_rst_n``
fall 10 ps from a ``clk_tap`` edge, and eight releases). In ``run_reset_start`` the core and tap
resets that follow a register reset alone fell 4 ps from a ``clk_tap`` edge at 1.176 ns, and are
now placed by the bench clear of every edge at either period.

Each check fails on a bad input at 1.0 ns:

=====================================  ============================================  ==========================================
Check                                  Bad input                                     Seen as
=====================================  ============================================  ==========================================
clock controllers                      ``three_capture_pulses`` in the grade's copy  ``controller: 3 pulses`` in both simulators
late synchronizer bits                 ``binary_pointers`` in the grade's copy       3 of 36 runs fail (``test=silent``)
resets from random starts              ``reset_start_short_1g.cases``                4 of 4 runs fail, not drained
scan shift                             ``scan_in_swapped.sed``, ``flop_off_chain``   2 and 1 of 16 chains fail to shift
mutant trial                           the request dropped outright (scratch)        407 episodes within the limits differ
mutant trial's clear and keep counts   ``mutant_trial_window_late.sed``              0 cleared and 2,560 kept episodes
four-state check                       ``evt_valid_held_in_reset``                   ``evt_valid`` unknown after the resets
testbench, core reset drops            ``core_reset_empties_fifo``                   ``test=reset_core`` and three more fail
=====================================  ============================================  ==========================================

``three_capture_pulses``, ``binary_pointers``, ``core_reset_empties_fifo``,
``evt_valid_held_in_reset`` and ``flop_off_chain`` are faults of ``signoff/bream_ftc_1g.toml``.
The others were run once by hand in scratch copies at 1.0 ns. Weak points, and what was done
about them:

- ``binary_pointers`` is caught by three runs of ``test=silent`` alone, through a ready-low check
  rather than wrong data, at both periods.
- The four-state check had missed ``evt_valid`` held through reset because it tied
  ``evt_ready`` high, not because the register started known. At the first ``clk_core`` edge
  the unknown pop took the other branch, and the ready alone cleared the register before any
  reset had acted. The check now holds ``evt_ready``, ``axi_bready`` and ``axi_rready`` low
  through the resets and raises them only before the register access, and it samples each
  domain 1 ps after the edge on which the reset reaches the outputs. With the fault
  ``evt_valid_held_in_reset`` in the grade's copy, ``make grade-xcheck`` fails with
  ``evt_valid unknown after the minimum-length resets``, and both releases' RTL still passes at
  1.176 ns and 1.0 ns.
- The mutant trial now counts each ``grid_clear`` episode as cleared or kept by its last
  pointer-clear answer, and fails unless both occur. It gave 2,455 cleared and 105 kept at
  1.176 ns, and 2,418 and 142 at 1.0 ns. With ``tests/cases/mutant_trial_window_late.sed``,
  which moves the window past the keep bound, it fails at 1.0 ns with 0 cleared and 2,560 kept.

Checks on the grade's layout
----------------------------

The project's layout checks read the grade's final layout, its constraints and its design
description at the grade's period (``grade/grade.mk``). On the layout of run R22:

==================================  =================================================================
Check                               Result (R22 layout)
==================================  =================================================================
``make grade-project-checks``       insertion 253.6 ps and skew 45.2 ps at most at SS, SLVT 3.16% of
                                    cells, outline as frozen, scan shift of all 16 chains in 857
                                    cycles, four-state check, scan enable windows met with 192.4 ps
                                    at SS and 97.3 ps at FF
``make grade-event-ports``          event register clocks at most 215.8 ps in func and 267.6 ps in
                                    capture, every event port slack met, ``evt_valid``'s
                                    register drives its port path alone
``make grade-mode-timing``          placed setup of ``clk_core`` +54.8 ps against a 50 ps margin
``make grade-hold-table``           worst FF hold +15.6 ps into an SRAM write data input and +12.7 ps into a scan link in every mode, every launching register RVT
``make grade-clock-ctrl-bench``     10 captures of two pulses on each fast clock, in both simulators, quiet in
                                    shift
``make grade-clock-ctrl-netlist``   10 captures of two pulses on each fast clock and quiet shift on
                                    the routed clocking cells, at SS and FF, widths within 7 ps of
                                    half a period
``make grade-sync-jitter-bench``    36 of 36 runs, 56,981 late pointer bits taken old
==================================  =================================================================

The four-state check, the resets from random starts and the late-synchronizer bench simulate
the grade's RTL at 1.0 ns, not its layout. The clock controller bench runs on both. Scan shift
and the ``flop_off_chain`` fault simulate the grade's routed netlist.

Clock controllers on the grade's routed netlist
-----------------------------------------------

``make grade-clock-ctrl-netlist`` runs the clock controller bench on the clocking cells of the
grade's routed netlist at 1.0 ns. We ran it on the routed netlist of R22 (``6_final.v`` of
``build/grade/flow/results/asap7/bream_ftc/grade``, the same file as R22's), with its
``6_final.spef``.

- ``scripts/clock_ctrl_extract.py`` takes the fan-in of the clocking outputs back to the block's
  ports as a gate-level ``ftc_clocking`` with the netlist's instance names. It holds 129 cells:
  the two controllers, the three clock muxes, the three reset synchronizers, the clock tree
  buffers in front of the controllers' flops and the synchronizers, and the port and repeater
  buffers of ``scan_en``, ``test_mode``, ``scan_clk`` and the resets. The four nets that come
  from scan flops outside the unit reach only the synchronizers' scan inputs and are held low.
- The timer writes the SDF of the whole block from the routed netlist and its SPEF, one corner
  per session, with the port drivers and loads of the mode constraints and without the OCV
  derates. ``scripts/clock_ctrl_sdf.py`` cuts it down to the 125 cells with arcs and their 183
  wires, ports included.
- The slow corner (SS, 0.63 V, 100 C) takes the late value of each delay and the fast corner
  (FF, 0.77 V, 0 C) the early one. Every SDF entry must be applied.
- The cell models are the kit's RVT models, renamed for LVT and SLVT, at 1 ps precision.
- The bench takes the controllers' pulses at the clock gate outputs and the domain clocks at the
  clock mux outputs. A width may differ from half a period by 30 ps, the setup uncertainty of
  3% of the period. A domain clock may lag its reference by 350 ps, the insertion delay limit.
- A timing check violation on a controller fails the run, except at the first flop of its
  ``scan_en`` synchronizer.

=======================  ======================  ======================
Result                   SS, late delays         FF, early delays
=======================  ======================  ======================
captures with 2 pulses   10 of 10 on each fast   10 of 10 on each fast
                         clock                   clock
largest width error      7 ps                    2 ps
largest lag              ``clk_core`` 119 ps,    ``clk_core`` 58 ps,
                         ``clk_tap`` 108 ps,     ``clk_tap`` 53 ps,
                         ``clk_cfg`` 172 ps      ``clk_cfg`` 92 ps
timing check violations  none                    1, setup of the first
                                                 ``scan_en`` synchronizer
                                                 flop of the core
                                                 controller, 8 ps short
=======================  ======================  ======================

The RTL runs are unchanged: ``make clock-ctrl-bench`` and ``make grade-clock-ctrl-bench`` pass
with a 2 ps width bound and no lag. What the netlist run leaves out:

- It runs in the simulator only, because Verilator takes no SDF.
- The simulator reports timing check violations without making the flop unknown, so a
  synchronizer flop that resolves late or to the other value is not simulated.
- The domain clocks are checked at the roots of their trees, not at the registers.
- The reset outputs are not checked, and the reset synchronizers' timing checks are counted but
  not judged, because the bench toggles ``scan_en``, their SE input, freely in functional mode.
- There is no typical corner and no crosstalk in the delays.

New checks and their bad inputs:

========================  ============================================  =========================================
Check                     Bad input                                     Seen as
========================  ============================================  =========================================
event ports               the limit lowered to 200 ps                   ``make grade-event-ports-case``: FAIL,
                          (``make event-ports-case``)                   register clock arrival over 200 ps
worst-hold table          the RVT scan flops listed as SLVT             ``make hold-table-case``: FAIL, 9
                          (``tests/cases/hold_table_slvt.sed``)         registers SLVT with less than 25 ps
drop map                  a run folder without the drop lists           FAIL, cannot read ``ir/VDD.voltage.csv``
drop map                  the ``VDD`` drop list cut in the middle of    ``make grade-drop-map-case``: FAIL, line
                          a line (``drop_map_truncated.sed``)           60000 is not a full voltage record
clock controllers on the  the core controller's clock gate at 1200 ps   ``make grade-clock-ctrl-netlist-case``:
routed netlist            in the SS SDF (``clock_ctrl_slow_gate.sed``)  ``capture clk_core controller: 0
                                                                        pulses`` in all 10 captures
SDF annotation of that    the core clock mux renamed in the SS SDF      the same target: FAIL, SDF not fully
run                       (``clock_ctrl_sdf_unmatched.sed``)            applied, where the bench alone passed
floorplan check of the    two row macros swapped, a FIFO macro moved    ``make holes3-check-floorplan-case``:
derivative                towards the row, two ports swapped in the     FAIL ``facing_pairs``,
                          order (``floorplan_pairs_fifo.sed``,          ``fifo_clearance`` and ``pin_order``
                          ``pin_order_swapped.sed``)
========================  ============================================  =========================================

The event ports check also failed on the layouts of R16 (clock arrival and ``evt_valid``'s
shared output) and R18 (capture arrival), before the flow was changed.

Derivative with three hole slots
--------------------------------

The derivative keeps three hole slots per direction (``HOLES`` = 3). Its bench is release 1.1's
patched bench with ``holes3/tb.patch`` on top, which ``make holes3-src`` applies to the copy in
``build/holes3/src``. The patch sets ``HOLES`` to 3 in the bench, which passes it to the
reference model, and adds hole-table cases to ``test=directed``. The sign-off command allows
twelve runs and the release already has twelve, so the cases are a phase of an existing run and
``design.json`` is unchanged.

Each case drives one connection with its data in direction 0 from a SYN, and the peer's ACKs and
SACK blocks in direction 1. The model compares every event, and a flow read compares the
connection's records after each step. The bench also holds the model's slot states and the number
of events of each code to figures worked by hand from the specification's scoreboard rules, so a
misreading that the model shares with the RTL is caught as well. We worked every case through
those rules at three slots, and the specification, the model and the RTL agree in all of them.

The specification's SACK rule reports a gap and never closes it. SACK blocks are therefore
covered as reports, and the holes they report are closed by retransmits and ACKs.

============================  ===================================================================
Case (``test=directed``)      Covers
============================  ===================================================================
gaps filled                   three gaps in one direction, closed by data in pieces and out of
                              slot order (reorder events), then old data that hits no hole
holes reported                SACK blocks that report the gaps one slot at a time, and
                              retransmits that close them (retransmit events). A gap that ends
                              at or below the cumulative ACK stays a gap.
holes acknowledged            an ACK one short of each hole's end and then an ACK of its end,
                              for each slot in turn, and one ACK that closes gaps and reported
                              holes together. Slot 2 is closed alone while slots 0 and 1 hold
                              later holes, then slots 0 and 1 while slot 2 stays open.
table full                    a fourth and a fifth loss with three holes open, which give
                              overflow events and change no slot. Slots 1, 0 and 2 are then
                              freed in turn, and each takes the next loss.
samples beside holes          data in order with three holes open, which takes no sample, a
                              sample in each of slots 0, 1 and 2 once a retransmit frees it, and
                              a sample taken in each slot with gaps opened before and after it.
                              The sample is completed by its ACK, or taken by a fourth loss,
                              after which its ACK sends nothing.
forwarding of every slot      data into the hole of slot 0, 1 or 2, an ACK of its end or a SACK
                              block from its end, issued 1 to 4 cycles after the third loss so
                              that its entry comes from S3, a history register or the SRAM
============================  ===================================================================

Results
~~~~~~~

The figures are from the bench run of the derivative at ``b4f95f7``, ``make holes3-bench``
(``signoff run signoff/bream_ftc_holes3.toml --only lock,design,bench,coverage,mutants``), and
from its faults run, ``signoff run signoff/bream_ftc_holes3.toml --only faults``, on the same
sources.

=====================================  ========================================================
Figure                                 Value
=====================================  ========================================================
bench runs passing                     12 of 12
``test=directed`` simulated time       17 us, of which the hole-table cases take 10 us
Verilator run time of all 12 runs      3.0 s (limit 40 s)
line coverage                          100% (730 of 730)
branch coverage                        100% (310 of 310)
mutants caught, all                    28 of 30 (93.3%), survivors 10 and 25
mutants caught, control                20 of 20 (100%)
faults caught                          11 of 11, the five below and release 1.1's six
=====================================  ========================================================

Before the hole-table cases, the derivative's bench (release 1.1's with ``HOLES`` = 3 alone)
caught 28 of 30 and 20 of 20, and left mutant 13 besides the scan output gate. Mutant 13 inverts
``seq_before`` in the S3 candidate's compare of the operation's sequence against the end of the
hole in slot 2, so data into slot 2 that issues in the cycle after another operation on its
connection misses the hole. The gaps-filled case now catches it, where the first half of slot 2
issues in the cycle after the fill of slot 1, and the forwarding cases reach the same compare
right behind the third loss.

The draw changed between runs of the same sources, as the release's draws do. One earlier run
with the cases drew the same 30 mutants as the run before them and left survivor 10 alone (29 of
30). The run above drew a few others in their place, among them tap B's request mutant as
number 25 (``request`` stuck at 0 in ``request || !finished``), which survives as described under
"Mutants and coverage". Survivor 10 is the scan output gate, whose chain input the RTL ties low.
Neither has a case, for the reasons given there.

Faults
~~~~~~

Five faults of slot 2 are planted in the copy by ``signoff/bream_ftc_holes3.toml``
(``tests/cases/faults/holes3_*.patch``), and each fails ``test=directed``:

=====================================  ===================================  ===================================
Fault                                  Also fails                           Seen first as
=====================================  ===================================  ===================================
slot 2 never taken                     ``test=random`` (both seeds),        overflow event in place of a loss
                                       ``test=learned``, ``test=axi``       (connection 41, the third gap)
full at two holes (free test reads     ``test=random`` (both seeds),        as above
slots 0 and 1 alone)                   ``test=learned``, ``test=axi``
retransmit misses slot 2, which only   ``test=random`` (both seeds),        retransmit event in place of a
an ACK closes                          ``test=learned``                     reorder (gaps filled, slot 2)
SACK never reports slot 2              ``test=random,seed=1``               slot 2 still a gap after its SACK
                                                                            block (holes reported)
slot 2 never taken, in the RTL and     none                                 model slot states 000101, expected
the model alike                                                             010101 (gaps filled)
=====================================  ===================================  ===================================

The first two are caught before the hole-table cases by the saturating counters case, in which
connection 41 opens more gaps than it has slots, and the hole-table cases fail on them again
from their first case. The last fault shows that the hand-worked slot states and event
counts catch what the model comparison cannot, because the model shares the fault.

Weak points:

- A flow read returns the records but not the slot contents, so the start and end of each hole
  are checked only through the events of later data.
- The cases run with ``evt_ready`` always high and without resets.
- The gate-level runs, ``make reset-start`` and ``make sync-jitter-bench`` were not run on the
  derivative's copy.
