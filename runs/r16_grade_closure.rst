R16 to R20 Closure of the 1.0 GHz grade
=======================================

The grade's copy of release 1.1 was synthesized at 1.000 ns and laid out by the release's flow
in its own folder (``make grade-synth grade-place grade-final``, eight threads). Each run below
changed one thing on the working tree of the commit it names, and was judged with ``signoff run
signoff/bream_ftc_1g.toml --only ...`` and the project's checks on its final layout.

R16 First layout
----------------

Synthesis at the grade's period gave 44,637 cells (10,512 registers) and -41.5 ps against its
wire-free estimate, on one high-fanout write enable that placement buffers. The placed layout
read +54.6 ps on ``clk_core`` in ``make grade-mode-timing``, and the routed layout passed the
sign-off's timing groups with no change to the flow:

====================  ==============  =================
Figure                R16             Release 1.1 (R14)
====================  ==============  =================
Setup, SS, 5% OCV     +35.3 ps        +67.7 ps
Hold, FF              +12.3 ps        +11.7 ps
SLVT share            2.55%           4.22%
``clk_core`` tree     265 to 288 ps   273 ps at most
====================  ==============  =================

The paths that the plan expected to miss by about 100 ps (``s2_seq`` and ``history1`` into
``s3_entry``, ``fmt_free`` into ``mark_ok``) were not among the worst five, which were a
scoreboard code register and the statistics counters (``runs/r16_worst_paths.rst``). In R19 the
``s2_end`` to ``s3_entry`` cone was the worst again, at +56.5 ps. We did not trace how the
synthesis at 1.0 ns mapped these cones. No threshold swap beyond the repair's own and no RTL
change was needed, so the SLVT share stayed low.

Two review findings missed. The event output registers were clocked at up to 288 ps (GR-01),
and ``evt_valid``'s register drove an internal gate and an inverter that also fed three
handshake gates and the port buffer.

R17 Event registers one or two levels up
----------------------------------------

A hook after the clock tree (``flow/event_ports.tcl``) gave each leaf with event registers a
buffer of its own, climbing while the placement estimate was later than 265 ps. Seven of 13
buffers climbed to a level-2 net, whose delay went from 40 to 68 ps with the added load, and six
to the root net, some 60 ps ahead of the rest. The power recovery then turned an ``evt_data``
port buffer into a delay cell (HB1xp67), and that port's slack fell from +70.0 to +48.5 ps.
The hook was kept at one level and now makes the port path's cells SLVT and keeps them from the
repair. The static drop of this layout, on the release's grid:

::

    fail drop/VDD: 1.5093 % (at most 1.2), 10.6 mV at u_ingress_a.u_ram.u_macro_high (65.686, 16.08)
    fail drop/VSS: 1.362 % (at most 1.2), 9.53 mV at u_ingress_a.u_ram.u_macro_high (65.686, 16.08)

The drop was at the register files' supply terminals. The standard cells read 5 mV at most.

R18 Grade grid, one level up
----------------------------

``grade/pdn.tcl`` halves the pitch of the M9 straps (21.6 to 10.8 um) and of the register files'
own M5 straps (1.62 to 0.81 um), so that each M8 strap is fed twice as often and each SRAM
supply bar has twice the vias. Grid, routing, DRC and power passed, and the drop fell below the
limit:

=========  ==========  ==========  ======
Rail       R17         R18         Limit
=========  ==========  ==========  ======
VDD        1.51%       0.94%       1.2%
VSS        1.36%       0.88%       1.2%
=========  ==========  ==========  ======

Power at the workload was 116.8 mW. With buffers one level above the leaves the event
registers read 241.7 ps in func but 293.5 ps in capture. The capture clock passes the clock
controller's gate and the test clock cell, 125 ps from the port to the mux output against
71 ps for the functional clock, whose entry had no buffer in this tree. One level up saves
10 to 15 ps, which is not enough for capture.

R19 Event registers at branch level
-----------------------------------

The event registers were grouped by the net two levels above their leaves, up to 32 to a
buffer (five buffers), which gave 197 ps in func and 247 ps in capture. The sign-off's
``clocks`` check then failed, because registers on port paths must lie within 5% of the period
of the mean arrival:

::

    fail port_skew/func/SS/clk_core: 0.055457 ns (at most 0.05), u_formatter.evt_data[88]$_DFFE_PP_/CLK at 0.1848, mean 0.2403; 80 of 140 port registers over

Setup was +56.5 ps and hold +11.6 ps in that run.

R20 Event registers 20 to 35 ps ahead of the mean
-------------------------------------------------

Each group's buffer is now made weaker until its latest pin lies 20 to 35 ps ahead of the core
tree's mean at placement (two BUFx4 and three BUFx2). The window that both limits leave is
narrow: capture must stay at or below 280 ps and func within 50 ps of the mean, and capture
runs 52 ps behind func.

=========================  ================  ================  ==========
Figure (nominal, SS)       func              capture           Limit
=========================  ================  ================  ==========
Event register clocks      206.8 to 226.2    259.0 to 278.4    280 ps
``clk_core`` mean          247.0             299.2             \
Distance from the mean     20.8 to 40.2      20.8 to 40.2      50 ps
``clk_core`` skew          46.1              46.1              80 ps
``evt_data`` port slack    +116.0            +61.3             0
``evt_valid`` port slack   +153.6            +98.9             0
=========================  ================  ================  ==========

A whole sign-off run of this layout (built on six threads) passed every check but two:

::

    fail slew/func/TT: 68.452 ps (at most 60), u_formatter.evt_data[65]$_DFFE_PP_/CLK; 54 of 10514 pins over
    ERROR record: runs/signoff.csv has no row for bream_ftc_1g: run once with --record, and commit it

The two groups whose buffer had gone down to BUFx2 drove 27 pins each with too slow an edge. The
hook now stops at BUFx4 and puts delay buffers ahead of it where the group is still early. On
the next layout every group kept a BUFx4 with no delay buffer, the event registers read 215.8 ps
at most in func and 267.6 ps at most in capture, and the ``clocks`` group passed alone.
The record is written by ``--record`` in R22, ``make signoff`` on a clean checkout
(``runs/r22_signoff.rst``).

Not run: the sign-off's timing groups on R17 and R18, whose event register clocks the project's
check had already failed.
