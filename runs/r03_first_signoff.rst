R03 First full sign-off run
===========================

The first clean build through GDS and the full sign-off run, commit ``8c244e8``, eight threads
(``make signoff``, 17 min 30 s in all: 4 min of build, 12 min of sign-off, 1 min of own checks).

Nineteen checks passed, among them slack in every mode and corner, clocks, electrical,
routing, LVS, placement, macros, grid, bench, coverage and mutants. The run failed on:

- ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``power`` and ``ir``, which
  could not read the final netlist:

  ::

    final.v:218662: ERROR: Cannot add cell `\sram_clock_delay_2_0' because a signal with the
    same name was already created

  The clock tree hook named each SRAM clock delay cell and its output net alike. The same three
  nets showed up in ``parasitics`` as having partial parasitics.
- ``drc``, on two rules that stock blocks do not break:

  ::

    rule/M6.W.2: 153 of 'Max. vertical width of M6 : 640nm'
    rule/V7.M7.EN.1: 21 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

  Both lie in the via stacks that join the 1.6 um M8 straps to the M5 straps. M6 and M8 run in
  the same direction, so each stack leaves an M6 pad as tall as the M8 strap.
- ``record``, because ``runs/signoff.csv`` did not exist yet.

Our own four-state check also failed. Since the reset synchronizers take both edges of each
reset port (commit ``b94d98d``), a domain's flops stay unknown for two more edges, and the RTL
assertions fired on the unknown reset. The check itself still judged outputs from the second
edge rather than the third.

Fixes, in commit ``1a49e4b``: distinct names for the delay nets, M8 straps of 0.576 um at a
5.4 um pitch (two for each former 1.6 um strap), assertions disabled while the reset is unknown,
and the four-state check judging from the third edge.

===================  ========================  =====================
Figure               Value                     Limit
===================  ========================  =====================
clk_core insertion   228 to 266 ps             350 ps
clk_core skew        38.6 ps                   80 ps
clk_core + clk_cfg   56.6 ps                   80 ps
capture insertion    317 ps (clk_core)         350 ps
SLVT share           2.7%                      35%
Router violations    0                         0
===================  ========================  =====================

Insertion and skew come from our clock report on the final layout at SS with its extracted
parasitics. The sign-off command's slack figures of this run were not kept, since the next run
empties its folder. Its slack check passed in every mode and corner.
