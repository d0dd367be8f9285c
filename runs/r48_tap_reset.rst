R48 to R51: new layouts with the tap ready gated by the tap reset
==================================================================

Each tap port took a beat on the third ``clk_tap`` edge after ``tap_rst_n`` fell. The reset
passes two synchronizer flops, so the tap domain is in reset from that edge on, and the input
register then dropped the beat. The ready register cleared only on that same edge. The port's
ready is now the register ANDed with the inverted tap reset (``e4c23e7``, ``rtl/ftc_ingress.sv``),
as the AXI readies already were, so no beat transfers from the third edge on. Every
configuration carries the change, since each builds from ``rtl/``.

Before the change the locked bench failed ``test=axi``, ``test=reset_tap`` and
``test=reset_both`` with ``tap 0 ready is 1 while tap_rst_n is low``, and after it the bench,
coverage and mutant checks passed (``make bench``, 4 threads). The new ``make tap-reset-bench``
offers a numbered stray SACK beat on both taps at every edge across 24 tap resets. On the
ungated ready (``tests/cases/tap_ready_ungated.sed``) it fails with 30 beats taken on edge 3 and
lost, and on the change it passes on every copy of the sources::

    TAP RESET tap A: 414 beats taken, 64 before the first reset, 22 on edge 1, 23 on edge 2, 0 on edge 3 or later with tap_rst_n low, 305 after a rise
    TAP RESET tap B: 153 beats taken, 64 before the first reset, 7 on edge 1, 5 on edge 2, 0 on edge 3 or later with tap_rst_n low, 77 after a rise
    TAP RESET events: 567 seen, 567 matched, 0 beats without an event (0 taken on edge 3 or later), 0 beats named more than once, 0 naming no accepted beat

Tap B reached its third edge with ready high in only 6 of the 24 resets at 850 MHz (15 at
1.0 GHz), because the merge serves tap A's stray beats first and B's FIFO stays full.

New runs, not ECOs
------------------

The change adds one gate per tap on a port path. We chose a new run from synthesis for every
configuration over five ECOs, because ``make signoff`` rebuilds every layout from ``rtl/`` in
about 20 minutes and the flows close on their own, while ECOs would have needed the layouts
built from the unchanged RTL beside the changed one. Release 1.1 is still the ECO of
``flow/eco1.tcl`` on release 1.0's database, now the new one.

R48 is ``make signoff-build`` on a clean checkout of ``e4c23e7`` (four threads, 27.5 min beside
the bench run). All five layouts were routed with no router violation. The flow's own final
timing, setup at SS and hold at FF in ps:

==================  ================  ================
Configuration       R46 (sign-off)    R48 (flow)
==================  ================  ================
Release 1.0         +67.8, +12.1      +50.7, +13.7
Release 1.1         +67.7, +11.7      +50.8, +10.3
Release 1.2         +36.6, +12.7      +33.2, +13.1
Release 1.3         +44.2, +14.1      +34.7, +13.0
Release 1.4         +84.8, +15.6      +72.3, +16.4
==================  ================  ================

The project's layout checks then ran on R48's build. Every one passed but two of release 1.4's.
``lp-event-ports`` found ``evt_valid``'s port path shared::

    evt_valid's path to its port: u_formatter.evt_valid$_DFFE_PP_ also drives 2 other inputs (_068746_, remap10608)
    evt_valid's path to its port: rebuffer5476 also drives 3 other inputs (rebuffer5477, _070462_, _056392_)
    FAIL event ports (func): 2 limits missed

Release 1.4's flow had no step that keeps the path apart, and R38's repair had happened to leave
it alone. ``7c8e56f`` gives release 1.4 the grade's step: after the tree the register's other
loads move behind a buffer of their own and the path's nets are kept from repair. The grade's
script is split into three files sourced in the same order, so the grade's steps are unchanged.

``lp-mode-timing`` stopped with an error in capture. The tap ready ports now end the worst
``clk_tap`` paths, and the list took the cells on a port's net as the port's cell. ``eba9421``
names a port by itself.

R49 is release 1.4 alone from a clean checkout of ``7c8e56f`` (7 min). The flow gave setup
+66.7 ps and hold +16.3 ps. ``lp-event-ports`` passed with ``evt_valid``'s register at 286.4 ps
and +156.2 ps of port slack (``4 other loads moved behind event_valid_isolation``), and
``lp-clock-ctrl-netlist``, ``lp-project-checks``, ``lp-gating-table``, ``lp-macro-places`` and,
with ``eba9421``'s script, ``lp-mode-timing`` passed.

R50, ``make signoff`` at ``51ec0c2``, was stopped in its build once R48's checks had failed. Its
final DEFs of releases 1.0 to 1.3 equal R48's byte for byte, so the comment changed in
``rtl/ftc_regs.sv`` changed no layout.

R51: make signoff on a clean checkout of eba9421
-------------------------------------------------

R51 is ``make signoff SIGNOFF_FLAGS=--record`` with the makefile's defaults (four threads for
the layouts, eight jobs for the sign-off runs) on a clean checkout of ``eba9421``, with an empty
build folder. The build took 34 min and the judging 168 min (16:34 to 19:56), slower than R46's
19 and 134 min because CI, R49's checks and the probes below ran beside it. Its final DEFs of
releases 1.0 to 1.3 equal R48's, and release 1.4's equals R49's. ``--record`` wrote each
configuration's figures into ``runs/signoff.csv`` in place of comparing them, since every layout
is new. Summary (project checks joined on one line per configuration)::

    bream_ftc: sign-off command exit 0, SIGNOFF PASS bream_ftc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    bream_ftc: PASS project-checks, clock-ctrl-bench, sync-jitter-bench, mode-timing, tap-reset-bench
    bream_ftc_eco1: sign-off command exit 0, SIGNOFF PASS bream_ftc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    bream_ftc_eco1: PASS project-checks, eco1-tap-reset-bench
    bream_ftc_1g: sign-off command exit 1, SIGNOFF FAIL bream_ftc_1g (not signed off): 29 passed; failed: ir; not applicable: antenna, rebuilt, levels, record
    bream_ftc_1g: PASS grade-project-checks, grade-event-ports, grade-clock-ctrl-bench, grade-sync-jitter-bench,
                  grade-mode-timing, grade-hold-table, grade-tap-reset-bench
    bream_ftc_holes3: sign-off command exit 0, SIGNOFF PASS bream_ftc_holes3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    bream_ftc_holes3: PASS holes3-project-checks, holes3-event-ports, holes3-clock-ctrl-netlist, holes3-sync-jitter-bench,
                      holes3-reset-start, holes3-mode-timing, holes3-hold-table, holes3-tap-reset-bench
    bream_ftc_lp: sign-off command exit 1, SIGNOFF FAIL bream_ftc_lp (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, record
    bream_ftc_lp: PASS lp-project-checks, lp-macro-places, lp-event-ports, lp-clock-ctrl-netlist, lp-activity-bench,
                  lp-sync-jitter-bench, lp-reset-start, lp-mode-timing, lp-hold-table, lp-tap-reset-bench
    NOT SIGNED OFF: bream_ftc_1g:signoff bream_ftc_lp:signoff

The structure check passed on all five final netlists with the unread-input allowance listed bit
by bit. The sign-off figures, times in ps, setup at SS and hold at FF:

==================  ========  ======  ==========  =================  ======  =================
Configuration       Setup     Hold    Power (mW)  Mutants, control   Faults  Static drop
==================  ========  ======  ==========  =================  ======  =================
bream_ftc           +65.5     +13.0   100.91      28/30, 20/20       6/6     1.35%, 1.22%
bream_ftc_eco1      +65.5     +9.1    100.96      28/30, 20/20       7/7     1.35%, 1.22%
bream_ftc_1g        +45.1     +13.1   116.67      28/30, 20/20       11/11   1.18%, 0.86%
bream_ftc_holes3    +42.2     +10.7   116.72      29/30, 20/20       13/13   0.80%, 0.89%
bream_ftc_lp        +76.7     +15.9   76.67       26/30, 19/20       18/18   0.98%, 0.89%
==================  ========  ======  ==========  =================  ======  =================

Release 1.1's hold at FF is +9.1 ps (``u_scoreboard.ev0_data[81]`` into a scan input), below the
+10 ps that its first hand-off kept. The limit is 0, and no attempt was made to restore it.

The grade failed ``ir``::

    fail drop/VDD: 1.1804 % (at most 1), 8.26 mV at sram_clock_buffer_10 (121.284, 62.91)

The worst pins all lie in the top row at the east end of a row segment beside a north register
file, where the SRAM clock buffer sits at the macro's clock pin. The voltage falls from 0.6966 V
in the middle of the segment to 0.6917 V at its end, and the nearest core M5 strap (pitch
5.4 um) already reads 0.6954 V. R26 had found the same kind of spot at 0.939%
(``sram_clock_buffer_9``), so the grade's first hand-off passed it by 0.4 mV. ``c8c5fa0`` sets the
grade's core M5 straps at 2.7 um. R52, the grade built again with them (7 min) and sign-off's
``ir`` check alone on it, gave 0.598% on ``VDD`` and 0.722% on ``VSS``, both now at the FIFO
register files, with setup +36.0 ps and hold +13.8 ps by the flow, 0 router violations and 142
tracks handed to detailed routing.

Release 1.4 failed ``electrical``::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: evt_ready, tap_rst_n

Both ports had their buffers from the global placement's port buffering, and its timing-driven
repair replaced them with a rebuffer inverter and hung logic on the ports. R48's layout of
release 1.4 has the same two ports. ``df295d7`` gives release 1.4 a hook after global placement
that buffers each input port with logic on it and keeps the buffer from repair. R54, release
1.4 built again with it (7 min) and sign-off's ``electrical`` and ``structure`` checks alone on
it, added exactly those two buffers and passed both checks, with setup +64.8 ps and hold
+16.8 ps by the flow.

R53: the grade with the denser M5 straps
----------------------------------------

R53 is the grade built again on a clean checkout of ``c8c5fa0`` (``grade-src`` to ``grade-views``,
four threads, 6.5 min, DEF as R52's), then ``signoff run signoff/bream_ftc_1g.toml -j 8
--record`` and the grade's project checks, as ``make signoff`` runs them. The sign-off run
passed 29 checks, ``ir`` among them at 0.598% and 0.722%, and failed one::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/eco1/flow/final.def

The grade's ``frozen`` check compares it with release 1.1's final DEF, which ``make signoff``
builds first and this build folder lacked. With R51's DEF of release 1.1 copied in (the same
release 1.1 layout, since ``c8c5fa0`` touches only the grade), ``frozen`` alone passed on the
same build (``4 of 4 items passed``). Every project check of the grade passed. Setup +45.6 ps at
SS, hold +13.4 ps at FF, power 116.8 mW, mutants 28 of 30 and 20 of 20, faults 11 of 11, event
register clocks at most 240.2 ps in func and 253.7 ps in capture against 280 ps. The ``clk_core``
skew is 65.8 ps in func, against R51's 50.1 ps for the grade's layout with the release's M5
pitch.

R55: release 1.4 with its input ports buffered
----------------------------------------------

R55 is release 1.4 built again on a clean checkout of ``df295d7`` (``lp-src`` to ``lp-views``, 5 min,
four threads, DEF as R54's), with R51's final DEF of release 1.1 copied into the build folder
for the ``frozen`` check and ``lp-macro-places``, then ``signoff run signoff/bream_ftc_lp.toml
-j 8 --record`` and release 1.4's project checks, as ``make signoff`` runs them (31 min)::

    bream_ftc_lp: sign-off command exit 0, SIGNOFF PASS bream_ftc_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

Every project check passed. Setup +74.9 ps at SS, hold +15.6 ps at FF, power 76.54 mW against
the goal of 82.0 mW, static drop 0.98% and 0.89% against 1.3%, mutants 26 of 30 and 19 of 20,
faults 18 of 18. The ECO on the routed database changed 1,217 cells for hold. ``evt_valid``'s
register reaches its port alone at 261.0 ps in func and 283.7 ps in capture. The clock
controller netlist bench's latest leaf is ``clk_core``'s farthest, 334 ps behind the port at SS.

No whole ``make signoff`` ran at ``df295d7``: releases 1.0, 1.1 and 1.3 were judged at
``eba9421`` (R51), the grade at ``c8c5fa0`` (R53) and release 1.4 at ``df295d7`` (R55). The
grade's denser straps (``c8c5fa0``) also reach release 1.3, whose flow takes the grade's grid
script, so R51 did not judge release 1.3's current layout either. R58 and R59
(``runs/r56_signoff.rst``) judge it.
