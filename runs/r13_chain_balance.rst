R13 and R14: release 1.1 with balanced scan chains
==================================================

The specification asks for balanced chains, and release 1.1 as first built (R09 to R12) left
chain 0 with 665 flops against 655 to 656 in the others, because the nine ``EVENT_MASK`` bits
can only join the one ``clk_cfg`` segment, at the head of chain 0. The longest chain sets the
shift cycles of every pattern, so the test time grew by 1.4%.

The change
----------

``flow/eco1.tcl`` now balances the chains after it has inserted the new flops (commit
``b3e24e2``). A ``clk_core`` flop changes chain without moving: it leaves its chain from between
its two neighbours, which then join, and goes in ahead of a flop of the other chain. Each round
takes the cheapest path of such moves from the longest chain to a shortest one, where a move
costs the wire that it adds plus 20 um for the three nets that it reroutes, and only flops
within two 8 um tiles of each other count. A flop moves at most once; the first and last flop
of a segment, the new flops and any flop whose successor takes its output through a buffer
stay. The rounds end when the chains that hold ``clk_core`` flops differ by one flop at most.
The three ``clk_tap`` chains have no ``clk_core`` flops and keep 655.

Chain 0's ``clk_core`` flops lie at x = 282 to 304 um, next to chains 1 and 2 only, so the
flops pass on through chains 2, 3 and 4 toward the chains that had room:

===============  ======
From, to         Moves
===============  ======
0 to 1           1
0 to 2           7
2 to 3           6
3 to 4           4
3 to 5           1
4 to 6, 7, 8     1 each
===============  ======

R13: the ECO layout
-------------------

R13 ran ``make eco1-layout ROUTE_THREADS=4`` and ``make eco1-final`` on the release 1.0
database of the working build, then ``signoff run signoff/bream_ftc_eco1.toml`` with ``--only``
for every layout check (design, frozen, equivalence, LVS, placement, grid, size, structure,
macros, parasitics, electrical, slack, corners, crossings, routing, power, drop, gate-level
simulation, DRC, clocks, exceptions, constraints, SDC, goals) into a folder of its own, and the
project's scan shift and scan enable checks on the new layout. Every check passed except
``goals``, which failed only because this selection did not run the bench and so measured no
``bench_ops_per_cycle``; the ECO goals themselves passed. The bench, coverage, mutants, RTL and
fault checks did not run in R13; R14 ran them.

==================================  ==================  ==================
Figure                              Before (R10, R12)   Balanced (R13)
==================================  ==================  ==================
Chain lengths                       665; 656 x 12;      657 x 9; 656 x 4;
                                    655 x 3             655 x 3
Shift cycles a pattern              665                 657
Moves, wire added                   none                22, 29.2 um
Nets touched by the script          618                 652
Release nets rerouted (goal 760)    679                 711
Cells added, removed, moved         283, 0, 0           283, 0, 0
Setup, every mode at SS             +67.6 ps            +67.7 ps
Hold, every mode at FF              +11.8 ps            +11.7 ps
Static drop, worst rail             1.35%               1.35%
Power at the workload (TT)          100.74 mW           100.74 mW
Detailed route of the touched nets  2.1 s               3.2 s, 0 violations
Scan shift, all 16 chains           passes              passes
Scan enable windows (SS, FF)        117.0 and 72.6 ps   117.0 and 72.6 ps
==================================  ==================  ==================

``make worst-paths`` on R13's sign-off folder gives the same five worst hold paths in shift mode
at FF as release 1.1 before the balance (``r09_worst_paths.rst``), none of them through a flop
that changed chain. The worst, ``u_scoreboard.ev0_data[43]`` into the scan input of
``u_formatter.storage[9][75]``, went from +11.8 to +11.7 ps, and the third from +13.2 to +13.1;
the other three are unchanged. The scan shift check drove 857 cycles through every chain and
compared 200 to 202 bits a chain with no mismatch; chains of odd length invert.

R14: make signoff from a clean checkout
---------------------------------------

R14 repeats R12 on commit ``b3e24e2``: a clean clone beside the lock folder, with ``build/``
linked to an empty folder, and ``make signoff THREADS=8``. It took 47 min and ended::

    bream_ftc: sign-off command exit 0, SIGNOFF PASS bream_ftc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    bream_ftc: PASS project-checks
    bream_ftc: PASS clock-ctrl-bench
    bream_ftc: PASS sync-jitter-bench
    bream_ftc: PASS mode-timing
    bream_ftc_eco1: sign-off command exit 0, SIGNOFF PASS bream_ftc_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    bream_ftc_eco1: PASS project-checks
    SIGNED OFF

``signoff run signoff/bream_ftc_eco1.toml --release -j 14`` then ran on the same build, in 11
min: **SIGNOFF PASS**, 31 passed, nothing open, the lock compared (``r14_signoff_report.txt``
holds every check's line of the three verdicts). The views check passed on release 1.1's views
in the build. R14's figures for release 1.1 are R13's (setup +67.7, +452.1 and +67.7 ps in func,
shift and capture at SS; hold +11.7 ps at FF; 711 release nets rerouted; power 100.74 mW; drop
1.35%), and the bench, coverage (100% of lines and branches), faults (7 of 7) and mutants, which
R13 left out, passed. Each mutant draw left two survivors (28 of 30, control 20 of 20): the scan
output gate's input that the RTL ties low, and tap B's request held low, numbered 29 in the
``make signoff`` run and 25 in the ``--release`` run. Release 1.0's figures are R07's again.

The scan shift check in R14's project checks gave the chain table above. The clock report gives
``clk_core`` 8,151 sinks with 27.8 ps of skew at SS, ``clk_tap`` 16.6 ps, ``clk_cfg`` 79 sinks
with 9.6 ps, and 45.2 ps between ``clk_core`` and ``clk_cfg``, against the specification's 80
ps. The five worst paths of each mode in the ``--release`` run are in ``r14_worst_paths.rst``;
the worst setup paths at SS are ``u_scoreboard.s2_seq[1]`` into ``s3_entry[272]`` and
``u_formatter.fmt_free[2]`` into ``u_merge.mark_ok_a``, both at +67.7 ps.
