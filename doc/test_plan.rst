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
* Tap ready is low from the third ``clk_tap`` edge after ``tap_rst_n`` falls
  while the port stays low, and in the two cycles after it rises. After a tap
  reset each tap's ready rises within 12 ``clk_tap`` cycles, and the two taps
  at most one cycle apart, because each tap has its own handshake. The AXI
  ready outputs are low from the third ``clk_cfg`` edge after ``cfg_rst_n``
  falls and ``evt_valid`` from the fourth ``clk_core`` edge after
  ``core_rst_n`` falls, while the port stays low. An event is held while
  ``evt_ready`` is low, and AXI responses follow their requests as the
  interface document says.
* Counters are read through snapshots and compared with the model, and flow
  reads are compared with the model's records.

No output is judged before its own domain's reset has acted, that is before
the third clock edge with the reset port low. This lets the same bench run
from a random start.

Bench runs
----------

Figures are from run R61, listed under "Figures".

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

A tap reset keeps every beat that the ports took, so the window of each
random tap reset, of each tap reset with kept pointers and of the tap edge
sweep allows no lost beat, and the handshake check charges no lost beat to a
tap reset. Each core reset drops at most the 28 beats that it finds in
flight. Cleared pointers give no event from a beat accepted before the tap reset once the handshake is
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
135-cycle keep. In a run of the bench at ``2719fd6`` the lost beats showed the
pointers cleared at gaps up to 123.8 cycles and kept from 125.2, on both taps. The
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
``make tap-reset-bench``        24 tap resets at 8 or 9 ``clk_tap`` cycles with a numbered stray
                                SACK beat offered on both taps at every edge from 2 to 16 edges
                                ahead of the fall, after light traffic that lets both FIFOs drain:
                                no beat transfers from the third edge after the fall while
                                ``tap_rst_n`` is low, every beat taken gives exactly one
                                descriptor error that names it, and each tap takes a beat on the
                                second edge in at least three resets in four. Its ``-case``
                                target runs it with the tap ready outputs ungated, where both
                                taps must take beats on the third edge and the bench must fail,
                                and with a beat on every edge throughout, where tap B's count on
                                the second edge must fail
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
20 caught. The second drew the set with the ``settle`` mutant described under
"Figures" and left survivor 9 alone. R61 drew the first set. Mutants 92, 93 and 108 are caught by the runs named below.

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

The figures below come from run R61, ``make signoff`` on a clean checkout of
``2ce0812`` (release 1.0's configuration, ``signoff/bream_ftc.toml``, with its
``sync-jitter-bench``), and from ``make reset-start`` at the same commit.

=====================================  =====================================================
Figure                                 Value
=====================================  =====================================================
bench runs passing                     12 of 12
Verilator run time of all 12 runs      3.07 s (40 s at most)
line coverage                          100% (713 of 713)
branch coverage                        100% (298 of 298)
mutants caught, all                    28 of 30 (93.3%), survivors 9 and 29
mutants caught, control                20 of 20 (100%)
gate-level runs, synthesized netlist   12 of 12, each from three random starts and all ones
gate-level runs, final netlist         12 of 12, each from three random starts and all ones
faults caught                          6 of 6
random-start runs passing              76 of 76
jitter bench runs passing              36 of 36, 49,112 late pointer bits taken old
beats lost in tap reset windows        0 in 152 windows (``test=reset_tap``)
=====================================  =====================================================

Survivors 9 and 29 are described under "Mutants and coverage". The draw is not the same
in every run of one tree, since it follows the build folder's path. A draw
that holds a mutant of ``settle`` in tap A's ``clear_core`` (``ftc_ingress``
line 228, caught by ``test=errors``) moves every later number up by one and
leaves survivor 9 alone.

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

Clock controllers on the routed netlists
----------------------------------------

``make grade-clock-ctrl-netlist`` runs the clock controller bench on the clocking cells of the
grade's routed netlist at 1.0 ns, and follows both fast clocks through their routed trees to
register clock pins. It also checks the three reset synchronizer outputs. We ran it on the routed
netlist of R22 (``6_final.v`` of ``build/grade/flow/results/asap7/bream_ftc/grade``) with its
``6_final.spef``. ``make holes3-clock-ctrl-netlist`` runs the same bench on the derivative's
routed netlist at 1.176 ns.

- ``scripts/clock_ctrl_extract.py`` takes the fan-in of the clocking outputs back to the block's
  ports, as before (129 cells). From the clock mux output of ``clk_core`` and of ``clk_tap`` it
  then follows buffers and inverters to the clock pin of every rising-edge flop, leaving out flops
  whose outputs feed the clocking cells. R22 has 8,128 such pins in the ``clk_core`` tree and
  2,293 in the ``clk_tap`` tree.
- The pins are ranked by the slow corner's delays in the SDF of the whole block. Each tree gives
  three: the earliest rise (nearest), the latest rise (farthest) and the pin whose pulse width
  changes most (distorted). Their tree paths and flops join the module, which then holds 147
  cells, and the SDF is cut down to the 143 cells with arcs and their 201 wires. A flop taken this
  way keeps only its clock, and its other inputs are held low.
- The bench reads the six clock pins inside their flops, after the wire delay into the pin.
- The reset outputs are found by function, as described below.
- Every other step (SDF per corner, late values at SS and early values at FF, every entry
  applied, 1 ps cell models, the controller timing checks) is as before.

What the bench checks at each leaf is what it checks at the tree roots:

- exactly two pulses per capture, each high and low time within 30 ps of half a period, the second
  rise within 30 ps of one period after the first, and the pin low at the end of the capture;
- in shift and in functional mode, every edge on its reference clock's level and no more than
  350 ps after the reference edge, and the same number of rising edges as the reference. The lag
  bound is the insertion delay limit, so at the leaves it is that limit at the corner's nominal
  delays. An extra pulse in shift fails both parts.

The reset checks follow the specification's "Resets" section:

- Functional mode, with ``scan_en`` low. Each reset port is held low for eight cycles of its
  clock, alone and then all three together, and changes only at a falling edge of its clock at
  the port. Each output must change after the second rising edge of that clock and before the
  third, to the inverse of its port, and at no other time.
- Test mode, between shift cycles while ``scan_clk`` is low. Each port is pulsed alone and then
  all three together, and ``tap_rst_n`` is held low through one capture. An output must follow
  its port within 2.5 ns, before any edge of its domain clock, and otherwise hold, captures
  included.
- The bench prints the windows in which it checks the resets. A timing check violation at a reset
  synchronizer inside one of them fails the run. Outside them the bench toggles ``scan_en`` in
  functional mode, which shifts the synchronizers, so their violations there are counted only.

Reset nets
~~~~~~~~~~

Synthesis need not keep a net for the RTL's ``rst`` of a reset synchronizer. In the derivative's
netlist the ``core_rst`` mux is built in the inverse sense, as one AO32 cell that gives
``test_mode ? core_rst_n : q`` and drives its loads through buffers and inverters, so no net
carries ``core_rst`` itself. The extraction therefore finds each reset net by tracing and
evaluating the netlist, with no instance names:

- From each reset port it follows buffers and inverters to the data input of exactly one flop,
  and from that flop's output to exactly one more. Both data inputs must be copies of their source
  (either sense), or the run fails.
- The net that the RTL names (``u_clocking.u_core_reset_sync.rst`` and so on) is taken where it
  exists. Otherwise the loads of the second flop are followed for up to six cells, and the net
  with the smallest fan-in that computes the reset is taken.
- A net computes the reset when its fan-in, evaluated from the cell models' gate primitives for
  all eight values of ``test_mode``, the port and the second flop, is
  ``test_mode ? ~port : ~released`` or its inverse. A net of the RTL's name that fails this
  fails the run. An inverse net is inverted in the module's output assignment, with no delay.
- The fan-in may also take outputs of flops outside the clocking unit, which the module holds low
  as before. The net must then compute the reset with them low. A net without such flops is
  preferred.
- If no net qualifies, the extraction fails and names the reset, so neither mode's reset check
  runs. The chosen nets are listed in ``resets.txt`` and printed with the run's summary.

On R22's netlist all three RTL nets are found and checked, so its module and figures are
unchanged. On the derivative's netlist ``tap_rst`` and ``cfg_rst`` are the RTL nets (an inverter
after a buffer after an AO32, and an OAI22), and ``core_rst`` is the inverse net at the AO32's
output. Its figures are taken there, ahead of the buffers to its loads, whereas R22's
``core_rst`` is taken after an inverter.

Results
~~~~~~~

==================================  ================================  ================================
Result                              SS, late delays                   FF, early delays
==================================  ================================  ================================
captures with 2 pulses              10 of 10 at both controllers,     10 of 10 at both controllers,
                                    both roots and all six leaves     both roots and all six leaves
largest width error                 controllers 7 ps, roots 4 ps,     controllers 0 ps, roots 2 ps,
                                    leaves 8 ps                       leaves 9 ps
largest period error                0 ps                              0 ps
largest lag at the roots            ``clk_core`` 119 ps,              ``clk_core`` 58 ps,
                                    ``clk_tap`` 108 ps,               ``clk_tap`` 53 ps,
                                    ``clk_cfg`` 172 ps                ``clk_cfg`` 92 ps
lag at the ``clk_core`` leaves      263, 312 and 306 ps               150, 179 and 177 ps
lag at the ``clk_tap`` leaves       266, 278 and 272 ps               153, 163 and 159 ps
reset after the second edge         ``core_rst`` 418 and 423 ps,      ``core_rst`` 215 and 216 ps,
                                    ``tap_rst`` 506 and 515 ps,       ``tap_rst`` 258 and 259 ps,
                                    ``cfg_rst`` 374 and 356 ps        ``cfg_rst`` 206 and 196 ps
reset after its port in test mode   ``core_rst`` 188 ps,              ``core_rst`` 86 ps,
                                    ``tap_rst`` 332 ps,               ``tap_rst`` 150 ps,
                                    ``cfg_rst`` 159 ps                ``cfg_rst`` 71 ps
reset output changes checked        8, 10 and 8                       8, 10 and 8
timing check violations             3, setup at the ``tap_rst``       5, the setup of the first
                                    synchronizer during the           ``scan_en`` synchronizer flop of
                                    ``scan_en`` toggles, none while   the core controller (8 ps short,
                                    the resets are checked            as before) and 4 at the
                                                                      ``core_rst`` synchronizer during
                                                                      the ``scan_en`` toggles
==================================  ================================  ================================

Leaf lags are listed in the order nearest, farthest and distorted, and the reset delays after
the second edge for assertion and then release.

The SS run now reports three violations where it reported none, because the reset sequence moves
the ``scan_en`` toggles of functional mode to other phases of the clocks.

The leaves chosen in R22's netlist:

============  =========  =========================================  ===========  ==============  ============
Tree          Role       Register                                   Tree cells   Rise after the  Width change
                                                                                 mux at SS
============  =========  =========================================  ===========  ==============  ============
``clk_core``  nearest    ``u_formatter.evt_data[0]``                3            140.9 ps        +6.2 ps
``clk_core``  farthest   ``u_merge.mark_a[42]``                     4            186.1 ps        +8.4 ps
``clk_core``  distorted  ``u_stats.count[113]``                     4            180.1 ps        +8.9 ps
``clk_tap``   nearest    ``u_ingress_b.type_mem[10][12]``           4            151.5 ps        +9.9 ps
``clk_tap``   farthest   ``u_ingress_a.type_mem[23][9]``            4            163.1 ps        +10.4 ps
``clk_tap``   distorted  ``u_ingress_a.u_answer_sync.meta[1]``      4            156.6 ps        +11.0 ps
============  =========  =========================================  ===========  ==============  ============

The RTL runs pass with the new checks: ``make clock-ctrl-bench`` and
``make grade-clock-ctrl-bench``, in both simulators, where the leaves are the domain clocks and
every reset change comes 0 ps after its edge or port. The netlist run also passes on the same
netlist at 1.176 ns (``CLOCK_CTRL_CORE_PERIOD_PS=1176``, width bound 35 ps), and every bad input
below fails there with the same message.

The target takes the layout from four variables: ``CLOCK_CTRL_CORE_PERIOD_PS``,
``CLOCK_CTRL_LAYOUT`` (the routed netlist and SPEF without their extensions),
``CLOCK_CTRL_CONSTRAINTS`` and ``CLOCK_CTRL_NETLIST_DIR``. ``CLOCK_CTRL_LEAF_CORNER`` (the first
corner, SS, unless given) sets the corner that ranks the leaves.

The derivative's routed netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make holes3-clock-ctrl-netlist`` on R29's routed layout (``HOLES = 3``, ``clk_core`` at
1176 ps, width bound 35 ps, lag bound 350 ps). The module holds 145 cells. The ``clk_core`` tree
has 8,653 register clock pins and the ``clk_tap`` tree 2,293. On the first, trial layout of the
derivative no net carried ``core_rst``, which led to the search described under "Reset nets".
R29's netlist keeps all three RTL nets again, ``core_rst`` in the inverse sense at an inverter.

==================================  ================================  ================================
Result                              SS, late delays                   FF, early delays
==================================  ================================  ================================
captures with 2 pulses              10 of 10 at both controllers,     10 of 10 at both controllers,
                                    both roots and all six leaves     both roots and all six leaves
largest width error                 controllers 7 ps, roots 3 ps,     controllers 0 ps, roots 2 ps,
                                    leaves 12 ps                      leaves 10 ps
largest period error                0 ps                              0 ps
largest lag at the roots            ``clk_core`` 115 ps,              ``clk_core`` 55 ps,
                                    ``clk_tap`` 111 ps,               ``clk_tap`` 54 ps,
                                    ``clk_cfg`` 171 ps                ``clk_cfg`` 90 ps
lag at the ``clk_core`` leaves      293, 313 and 305 ps               165, 184 and 177 ps
lag at the ``clk_tap`` leaves       290, 294 and 292 ps               161, 163 and 164 ps
reset after the second edge         ``core_rst`` 735 and 752 ps,      ``core_rst`` 390 and 398 ps,
                                    ``tap_rst`` 580 and 604 ps,       ``tap_rst`` 295 and 299 ps,
                                    ``cfg_rst`` 332 and 330 ps        ``cfg_rst`` 189 and 186 ps
reset after its port in test mode   ``core_rst`` 488 ps,              ``core_rst`` 245 ps,
                                    ``tap_rst`` 393 ps,               ``tap_rst`` 177 ps,
                                    ``cfg_rst`` 105 ps                ``cfg_rst`` 50 ps
reset output changes checked        8, 10 and 8                       8, 10 and 8
timing check violations             1, the setup of the first         4, at the ``core_rst``
                                    ``scan_en`` synchronizer flop of  synchronizer during the
                                    the ``clk_tap`` controller        ``scan_en`` toggles, none while
                                                                      the resets are checked
==================================  ================================  ================================

``core_rst`` is taken after the inverter that the netlist names for it, which drives a tree of
buffers, so its figures include that inverter and are larger than the other domains'.

============  =========  ==================================================  ===========  ==============  ============
Tree          Role       Register                                            Tree cells   Rise after the  Width change
                                                                                          mux at SS
============  =========  ==================================================  ===========  ==============  ============
``clk_core``  nearest    ``u_ingress_b.entry_type[3][8]``                    4            171.3 ps        +8.8 ps
``clk_core``  farthest   ``u_scoreboard.s3_entry[446]``                      4            190.3 ps        +10.3 ps
``clk_core``  distorted  ``u_formatter.storage[15][18]``                     4            181.2 ps        +10.4 ps
``clk_tap``   nearest    ``u_ingress_b.in_data[87]``                         5            167.2 ps        +11.3 ps
``clk_tap``   farthest   ``u_ingress_a.type_mem[26][9]``                     5            172.4 ps        +11.0 ps
``clk_tap``   distorted  ``u_clocking.u_tap_reset_sync.u_sync.meta``         5            168.9 ps        +11.9 ps
============  =========  ==================================================  ===========  ==============  ============

``make holes3-clock-ctrl-netlist-case`` on R29's netlist failed every bad input below with its
message.

Bad inputs
~~~~~~~~~~

``make grade-clock-ctrl-netlist-case`` (and ``make holes3-clock-ctrl-netlist-case`` for the
derivative) runs the slow corner on edited copies of its SDF. Each run must fail and print every
message listed for its case.

====================================  ==============================================  ============================================
Case                                  Edit of the SS SDF                              Seen as
====================================  ==============================================  ============================================
``clock_ctrl_slow_gate``              the core controller's clock gate at 1200 ps     ``capture clk_core controller: 0 pulses``
``clock_ctrl_sdf_unmatched``          the core clock mux renamed                      FAIL, SDF not fully applied
``clock_ctrl_narrow_leaf``            the wires into the ``clk_tap`` tree's register  ``capture clk_tap leaf nearest: pulse 1
                                      clock pins 250 ps late to rise                  high for 398 ps`` and ``clk_tap leaf
                                                                                      nearest lags its reference by 494 ps``
``clock_ctrl_swallowed_leaf``         the last buffers of the ``clk_core`` tree at    ``capture clk_core leaf farthest: 0
                                      700 ps to rise, longer than a pulse             pulses`` and ``functional: clk_core leaf
                                                                                      farthest rose 0 times, its reference 196
                                                                                      times``
``clock_ctrl_late_release``           the second flop of the ``core_rst``             ``core_rst fell 3 clk_core edges after
                                      synchronizer at 1200 ps from its clock          core_rst_n rose``
``clock_ctrl_slow_reset_port``        the wire from ``tap_rst_n`` to its first cell   ``tap_rst did not follow tap_rst_n within
                                      at 3000 ps                                      2500 ps in test mode``
``clock_ctrl_slow_core_reset_port``   the wire from ``core_rst_n`` to its first cell  ``core_rst did not follow core_rst_n
                                      at 3000 ps                                      within 2500 ps in test mode``
``clock_ctrl_reset_setup``            a 2500 ps setup limit on the data input of the  8 violations at the reset synchronizers
                                      ``cfg_rst`` synchronizer's first flop           while checked, where the bench alone passed
``clock_ctrl_late_cfg_leaf``          the root buffer of the ``clk_cfg`` tree at      ``clk_cfg leaf nearest lags its reference
                                      400 ps, rise and fall                           by 635 ps`` (grade), 633 ps (derivative),
                                                                                      687 ps (release 1.4)
====================================  ==============================================  ============================================

``clock_ctrl_unsynchronized_reset`` edits the routed netlist instead. The loads of the output
of the ``core_rst`` synchronizer's second flop take ``core_rst_n``, so that the mux gives the
port in both modes. ``scripts/netlist_rewire.py`` writes the copy from
``tests/cases/clock_ctrl_unsynchronized_reset.rewire``: it finds the flop by its instance name and
its loads through its output pin, whatever the net is called. The extraction must fail with the reset's name. On R22's netlist it
reports that ``u_clocking.u_core_reset_sync.rst`` does not compute the reset, and on the
derivative's that no net does.

The case runs no longer echo their commands, because the echoed command held the message of
``clock_ctrl_sdf_unmatched``, which the earlier check therefore found in every run.

What is left out
~~~~~~~~~~~~~~~~

- Three clock pins per tree are simulated, ranked at the slow corner only: the earliest rise,
  the latest edge of either kind and the largest change of pulse width. At FF the order can
  differ, and no other branch of the trees is simulated. The lockup latches
  are not followed, and the SRAM clock pins only where the walk passes the clock gates (release
  1.4).
- The ranking and the lag bound use the nominal delays of each corner, without OCV or crosstalk.
  There is no typical corner.
- It runs in the simulator only, because Verilator takes no SDF. The simulator reports timing
  check violations without making the flop unknown, so a synchronizer flop that resolves late or
  to the other value is not simulated.
- Each reset port changes half a clock period clear of the synchronizer's sampling edges, so the
  extra cycle that the specification allows for a change close to an edge is not simulated.
- The reset outputs are checked at the synchronizers, not at the registers that they reset, since
  the reset trees are not extracted. Functional resets are not checked while ``scan_en`` is high.
- The 2.5 ns bound in test mode is the bench's own window inside the ``scan_clk`` low phase. The
  timing of the reset paths in test mode is not judged here.
- A reset net is searched for within six cells of the second synchronizer flop, with at most 64
  cells in its fan-in and at most six held flop outputs. A reset merged further into its loads
  fails the run. The case of held flop outputs was tried only on a hand-edited copy of the
  derivative's netlist (the AO32 made an AO221 with a scoreboard flop on its third input), where
  the extraction took the same net and held that flop low. It was not simulated.
- Where the RTL net is missing, the buffers and inverters between the chosen net and the reset
  loads are not simulated, as on R22 those after the RTL net are not.
- ``clock_ctrl_unsynchronized_reset`` finds the flop by its instance name
  ``u_clocking.u_core_reset_sync.u_sync.q$_DFF_P_``, which every netlist so far keeps. Until it
  did so, it found the loads by the net name ``u_clocking.u_core_reset_sync.u_sync.q[0]``, which
  release 1.4's netlist does not keep, so the case changed nothing there.
- The leaf cases find their cells by the clock tree buffers' names, which carry the name of their
  root net (``clkbuf_leaf_*_u_clocking_u_core_clock_mux_clk_out``), as the flow's clock tree step
  names them.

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
reference model, and adds hole-table cases to ``test=directed``. It changes no other line of the
bench. The sign-off command allows twelve runs and the release already has twelve, so the cases
are a phase of an existing run and ``design.json`` is unchanged.

Each case drives one or more connections with their data in direction 0 from a SYN, and the
peer's ACKs and SACK blocks in direction 1. The model compares every event, and a flow read
compares the connection's records after each step. The bench also holds the model's slot states
and the number of events of each code to figures worked by hand from the specification's
scoreboard rules, so a misreading that the model shares with the RTL is caught as well. We worked
every case through those rules at three slots, and the specification, the model and the RTL agree
in all of them.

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
holes under back-pressure     four connections whose holes open, are reported, are filled and
                              are closed by ACKs while ``evt_ready`` is low. Most headers also
                              acknowledge an RTT sample of direction 1 and so send two events.
                              The event FIFO is filled to all 16 entries behind a held event.
core reset with three holes   three gaps in direction 0 and three reported holes in direction 1
each way                      when ``core_rst_n`` alone is low for its minimum of eight cycles,
                              a flow command and a header on each tap in the first cycle after
                              the reset, and three losses each way after it
============================  ===================================================================

Holes under back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~

Connections 122 to 125 learn both directions, and data in order in direction 1 takes an RTT
sample there. The next header in direction 0 acknowledges the sample's end, so it sends an RTT
event besides its loss, overflow, retransmit or reorder event. Data in order in direction 1 then
takes a new sample. With ``evt_ready`` held low, one loss first takes the output register, and
eight headers with two events each then fill the FIFO. The merge must stop there with 16
operations issued and 17 events waiting, which the bench reads from the operation count, the
per-code counters less ``COUNT4`` and ``STATUS.EVENTS_WAITING``. A heartbeat on tap A behind
the last header lets the next operation go, so only the room check holds the merge.

From then on ``evt_ready`` is low for 16 to 40 cycles and high for 2 to 6, in turn, while the
holes are opened (slot 2 last, an overflow on connection 122), reported by one SACK block per
connection (slots 0 and 1, slot 2 stays a gap), retransmitted one slot at a time and closed by
one ACK per connection. After each step the slot states of both directions and the event counts
are held to the figures worked by hand (for example, 9 losses and 8 RTT events from the full
FIFO, then 8 retransmits, 4 reorders and 12 RTT events from the fills). The model checks that
no event is lost, changed or sent out of order, and the flow reads check every record. The
counters are compared at the end.

Core reset with three holes each way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Connection 126 holds three gaps in direction 0 and three holes in direction 1, all reported by
one SACK block, when ``core_rst_n`` alone falls for eight ``clk_core`` cycles with the pipeline
idle. The bench places two accesses from the edges it knows:

- a header on each tap, presented before the reset ends and accepted on the first ``clk_tap``
  edge after ``core_rst_n`` rises (0.376 ns after it in the run below): data into the old hole
  of slot 1 on tap A, and an ACK of that data from direction 1 on tap B,
- a write of ``FLOW_CMD`` for connection 126, first seen on the first ``clk_cfg`` edge after the
  rise (1.176 ns after it) and accepted one ``clk_cfg`` cycle later, as the slave does for every
  write.

The specification clears every entry after a core reset, so no record is learned. The flow
read waits through the record clear and goes ahead of the headers, and must return zeros with
``FLOW_STATUS`` DONE alone. The header on tap A then finds direction 0 unlearned and loads it
from its own data with no event (``nxt`` 1301), and the header on tap B loads direction 1 and
acknowledges that data, again with no event. A second flow read is compared with both records
as worked by hand. Three losses each way then take slots 0, 1 and 2 with no overflow, and data
of the holes from before the reset lies below the new cumulative ACK, so it is a spurious
retransmit in each direction. ACKs close the new holes, and the counters are compared.

Results
~~~~~~~

The figures are from the working tree on top of ``c54f5e7``: ``make holes3-bench``
(``signoff run signoff/bream_ftc_holes3.toml --only lock,design,bench,coverage,mutants``) and
the faults run, ``signoff run signoff/bream_ftc_holes3.toml --only faults``, on the same sources.

=====================================  ========================================================
Figure                                 Value
=====================================  ========================================================
bench runs passing                     12 of 12
``test=directed`` simulated time       21 us (17 us before the two new cases)
Verilator run time of all 12 runs      3.2 s (limit 40 s)
line coverage                          100% (730 of 730)
branch coverage                        100% (310 of 310)
mutants caught, all                    29 of 30 (96.7%), survivor 10
mutants caught, control                20 of 20 (100%)
faults caught                          13 of 13, the seven below and release 1.1's six
=====================================  ========================================================

Survivor 10 is the scan output gate, whose chain input the RTL ties low, as described under
"Mutants and coverage". The draw again differs from the run at ``b4f95f7``: number 25 is now a
rule mutant of ``learned``, caught by ``test=learned``, and tap B's request mutant was not drawn.
Before the hole-table cases, the derivative's bench (release 1.1's with ``HOLES`` = 3 alone)
left mutant 13, which inverts ``seq_before`` in the S3 candidate's compare against the end of
the hole in slot 2. The gaps-filled and forwarding cases catch it, and did so in this run.

The project's checks with a period of their own ran on the derivative's copy at 1.176 ns, each
in its own folder under ``build/holes3`` (``holes3/tests.mk``), with the bench above:

=====================================  ========================================================
Target                                 Result
=====================================  ========================================================
``make holes3-xcheck``                 PASS, no control output unknown after the minimum
                                       resets, with ``scan_clk`` running and held low
``make holes3-reset-start``            PASS, 76 runs: the 19 cases of
                                       ``tests/cases/reset_start.cases`` with seeds 1 to 4
``make holes3-sync-jitter-bench``      PASS, 36 runs (12 runs, jitter seeds 1 to 3), 56,599
                                       late pointer bits taken old
``make holes3-clock-ctrl-bench``       PASS in Verilator and in the simulator, 10 captures
                                       each, two pulses per fast clock in every capture
``make holes3-gatesim``                synthesized netlist: 12 of 12 runs pass from three
                                       random starts and from all ones. Final netlist: not
                                       run, the derivative has no layout yet, so the target
                                       fails.
=====================================  ========================================================

The synthesized netlist is that of ``make holes3-synth`` on the same sources (48,265 cells).

Faults
~~~~~~

Seven faults are planted in the copy by ``signoff/bream_ftc_holes3.toml``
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
a full event FIFO also stops its       none                                 16 events never drained (holes
reads                                                                       under back-pressure, full FIFO)
the record clear leaves the high bit   none                                 flow read of zeros returns slot 2
of slot 2's state                                                           reported in direction 1 (core
                                                                            reset with three holes each way)
=====================================  ===================================  ===================================

The first two are caught before the hole-table cases by the saturating counters case, in which
connection 41 opens more gaps than it has slots, and the hole-table cases fail on them again
from their first case. The fifth fault shows that the hand-worked slot states and event
counts catch what the model comparison cannot, because the model shares the fault.

The last two were checked against the bench without the new cases, on which all twelve runs
pass. The FIFO reaches its last entry only when it fills behind an event held at the port, which
no earlier case does (the formatter-full cases start with the output register empty). A stale
state in slot 2 shows only in a flow read before a header loads the record again, and before
the new case no flow read after a core reset met a reported hole or an RTT sample in slot 2. The
same clear fault over the whole state field is also caught by ``test=axi``, whose flow reads
after a core reset meet gaps and samples in slots 0 to 2.

Weak points:

- A flow read returns the records but not the slot contents, so the start and end of each hole
  are checked only through the events of later data.
- The core reset with holes open falls while the pipeline is idle. Resets with hole operations
  in flight are covered only by ``test=reset_core`` and ``make holes3-reset-start``, whose
  traffic checks beat ids or the model, not hand-worked slot states.
- The back-pressure stretches are drawn from the run's seed, and the sign-off command runs the
  case with one seed.
- The gate-level runs on the final netlist wait for the derivative's layout, and ``make
  mutant-trial`` was not run on the derivative's copy.

Clock-gated release
-------------------

The clock-gated release runs release 1.1's locked bench unchanged on its copy (``make
lp-bench``), with coverage and the mutant trial. A gate that opens more often than needed
changes no port, so the locked bench cannot see it. The project's activity bench (``make
lp-activity-bench``, ``tb/activity_monitor.sv`` and ``tb/activity_tb.sv``) covers the gates
themselves. A monitor bound into the block finds every ``u_cg_*`` gate and compares it with the
gate table of the specification ("Clock gating"). At each rising edge of a gate's own clock it
takes the group's load (or the SRAM port's enable) and the enable that the specification states,
and at the falling edge it judges the pulse:

- a load without a pulse fails at every gate;
- a pulse without a load fails at an exact gate, and is counted as a superset extra elsewhere;
- a pulse with the stated enable low fails at every gate;
- with ``test_mode`` and ``scan_en`` high every gate must pass every ``scan_clk`` pulse.

The monitor runs with the locked bench's ``test=workload``, ``test=random`` with seeds 1 and 2,
``test=directed`` and ``test=axi``, and with a directed bench of its own. Its cases are a flow read
with both taps idle, lone headers after an idle gap, a trim of a gap at its start and at its end
each followed by an old copy of the trimmed data (once drained after every step, so that the
SRAM is read, and once back to back, so that the entry is forwarded), random traffic with losses
and SACK blocks under back-pressure, a snapshot with clear, and the scan shift. After each
directed step and after the traffic, the hole SRAMs' words are compared with the reference
model's slots wherever a slot is in use. ``make lp-activity-bench-case`` runs the bench on the
bad inputs below, and passes only if each fails it.

================================  ======================================================  =======================
Bad input                         Edit of the copy                                         The bench fails with
================================  ======================================================  =======================
``count_term_dropped``            a counter enable without its increment                  loads without a pulse
``flow_read_unissued``            the merge's superset without the flow read request      the RTL's assertion
                                                                                          ``issue_in_gate``
``trim_unwritten``                hole write flag without the trims                       hole SRAM mismatch
``rtt_start_unwritten``           hole write flag without the RTT start                   hole SRAM mismatch
``record_gate_open``              record SRAM write gates forced open                     pulses without a load
``snapshot_gate_renamed``         a gate of the table renamed                             gate not found
``test_enable_low``               a gate's test enable tied low                           scan pulses missing
``count_gate_open``               the counters' gates held open                           pulses with the enable
                                                                                          low
================================  ======================================================  =======================

The configuration's faults of the release (R34, 18 of 18 caught) add the three hole writes
dropped, a FIFO write gate that drops the high half of some beats and a merge gate that misses
the load of a flow read, all caught by the locked bench, and a test enable tied low and the
scoreboard read gate on waiting heads (LP-01), both caught only by the activity bench. Release
1.1's faults are planted in the copy, ``mask_at_output`` in a version of its own for the split
event storage.

The mutant trial of R34 left five survivors (26 of 30, 19 of 20 in control logic). Numbers 10 and
25 are release 1.1's. R38's trial met the same bars with the same survivors, tap B's request
held low in one term (``tests/cases/mutant_request_b.patch``) drawn as 26 instead of 25. Number 14 (a gate's test enable inverted) fails the activity bench, number
16 (the configuration reset's port input of the reset select held low) fails the clock controller
RTL bench, and number 99 (the counters' gates held open) fails the activity bench since it
compares those gates with the stated enables (``count_gate_open``).

The copy also passes the four-state reset check, the resets from random starts (76 of 76), the
late synchronizer bits (36 of 36) and the gate-level runs on the synthesized and final netlists
(R34's ``gatesim``).

Weak points:

- The activity bench runs one seed of its own directed bench.
- A superset gate's extra pulses are counted, not bounded, beyond the stated enable.
- The clock controller netlist bench follows three leaves of each tree. On R33's layout it
  failed at SS on the latest tap leaves' falling edges; on R38's it passes at SS and FF
  (``runs/r38_lp_trees.rst``). The configuration tree's leaves joined it later
  (``runs/r42_signoff.rst``), and since ``799a4ac`` the farthest leaf is taken by its latest edge
  of either kind, not by its rise. On R38's layout the configuration tree's leaves lag their
  reference by 346, 348 and 346 ps at SS, 2 ps inside the bound of 350 ps (the timer gave
  346.9 ps for the tree's latest falling edge behind ``scan_clk``).
