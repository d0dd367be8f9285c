R33 and R34 layout and sign-off of the clock-gated release
==========================================================

R33 is the layout work on the clock-gated copy (``lp/rtl.patch`` on release 1.1's sources), in
``build/lp`` with ``lp/config.mk``, from synthesis to the ECO on the routed database, with four
threads. R34 is ``signoff run signoff/bream_ftc_lp.toml --release -j 8`` on R33's last layout at
commit ``e109883``. The figures below are R33's flow reports unless they name sign-off. Release
1.4's final layout is R38's (``runs/r38_lp_trees.rst``), which builds the trees again from this
placement, and the pictures ``runs/lp_routed.png``, ``runs/lp_congestion.png`` and
``runs/lp_drop_map.png`` now show R38's layout.

Placement and trees
-------------------

The outline, pins and macro places are release 1.1's. ``make lp-macro-places`` finds all 12
register files at the places and orientations of release 1.1's final DEF, and sign-off's
``frozen`` check keeps ports, pins, pin order and outline against it (R34).

The 51 functional gates are tree nodes. The 27 gates of register groups take the tree's
threshold (``ICGx2_ASAP7_75t_SL``) ahead of the tree builder, which then builds a subtree below
each. The 24 register file port gates (``ICGx4_ASAP7_75t_SL``) are taken off the clock net with
the register file pins, moved beside the pins after the tree, and hung on the register tree by
the hook's own buffer, so that the SRAM clock lead of 0 to 30 ps is met through the gate
(``flow/cts.tcl``, ``flow/post_cts.tcl``).

================================================  ===========================  =========
Step                                              Figure                       Limit
================================================  ===========================  =========
Placed setup, ``clk_core``, SS with ideal clocks  +111.5 ps                    -59 ps
Setup after the tree, placement parasitics        +0.6 ps (capture)            \
Insertion, func (core, tap, cfg), SS              330.5, 289.9, 282.7 ps       350 ps
Insertion, capture (core, tap, scan), SS          330.1, 345.9, 324.9 ps       350 ps
Skew (core, tap, cfg), func, SS                   38.2, 27.3, 11.5 ps          80 ps
Skew, ``clk_core`` with ``clk_cfg``               59.3 ps                      80 ps
Sinks behind gates (core, tap, cfg)               4,581, 1,924, 37             \
SRAM clock lead through the gates                 4.5 to 19.4 ps               0 to 30 ps
================================================  ===========================  =========

The clock figures are the project's clock report on the final layout with extracted
parasitics, over every sink, the register file clock pins behind their gates included. At FF
the insertion is at most 209.2 ps (func) and 206.8 ps (capture). The trees leave 4.1 ps of the
350 ps limit on ``clk_tap`` in capture, where the capture pulse passes the clock controller's
gate and the tap tree runs 56 ps behind func. SLVT cells are 5.49% of the total (limit 35%).

Closure steps
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Cause
     - Fix
     - Before and after
   * - Every gated branch adds one level to its tree, so the insertion of ``clk_core`` rose from 265 to 295 ps mean and the derates took their share of it on the scoreboard's compare loop
     - setup repair aimed at release 1.1's sign-off margin of 40 ps (``SETUP_SLACK_MARGIN`` 45 in ``lp/config.mk``)
     - sign-off setup +39.5 ps on a trial with margin 10; flow +66.7 ps on the next RTL with margin 45; R34 +88.5 ps
   * - A gated register file port's buffer loads only its gate, so a buffer size moves the pins little, and later ports loaded the shared upper nets
     - a gated port left early after the other ports are hung gets one more delay cell
     - leads 7.5 to 31.4 ps routed, then 4.5 to 19.4 ps
   * - One array written on two gated clocks stayed an unmapped memory in sign-off's RTL check
     - the formatter's storage is two arrays, one per write clock
     - ``rtl`` ERROR, then PASS
   * - The reset synchronizers' outputs reached gate enables, and in capture the synchronizer's path was folded into them
     - gates open on flop copies of the resets and on the snapshot request without its reset term; the reset select is a kit cell
     - ``crossings`` FAIL (reset scheme, and unlisted crossings in capture), then PASS
   * - Hold at FF +8.5 ps at sign-off, on scan links and register file inputs
     - scripted ECO on the routed database, hold repaired to 15 ps (``lp-final``)
     - flow hold +11.9 ps before, +15.5 ps after; R34 +14.9 ps

The ECO changed 1,206 cells (hold buffers and sizes), rerouted their nets and left 0 router
violations. It kept setup at +80.6 ps in the flow's own timing.

Global route
------------

The global route of the last layout handed 36 tracks on 36 gcell edges over the adjusted
capacity to detailed routing, all with free tracks, and detailed routing ended with 0
violations. Release 1.0 handed on 46. The overflow sits over the low macro of tap A's FIFO pair
and over the first scoreboard pairs (``runs/lp_congestion.png``, drawn by
``scripts/congestion_map.py`` from the router's report at its first repair pass, 86 tracks). Tap
B's head entries, a gated group, were placed between 62 and 126 um (release 1.1: 79 to 154 um),
so tap B's read data cross tap A's FIFO macro, where M6 is the only horizontal layer.

One attempt at the cause was made. A placement region for tap B's head entries between 100 and
240 um emptied the region of every cell in placement (0 of 51,015 cells inside), and placed
setup fell to -390.8 ps, so it was dropped. The earlier layouts of R33 handed on 116, 85 and 71
tracks.

Sign-off (R34)
--------------

::

    PASS  frozen       4 of 4 items passed, 168 s
    PASS  crossings    11 of 11 items passed, 262 s
    PASS  slack        51 of 51 items passed, 301 s
    PASS  lvs          7 of 7 items passed, 309 s
    PASS  coverage     3 of 3 items passed, 699 s
    PASS  power        5 of 5 items passed, 751 s
    PASS  bench        18 of 18 items passed, 787 s
    PASS  ir           2 of 2 items passed, 830 s
    PASS  gatesim      24 of 24 items passed, 946 s
    PASS  drc          3 of 3 items passed, 968 s
    PASS  mutants      2 of 2 items passed, 1024 s
    PASS  clocks       21 of 21 items passed, 1169 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       18 of 18 items passed, 416 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bream_ftc_lp: run once with --record, and commit it
    SIGNOFF FAIL bream_ftc_lp (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Every check passed but ``record``, which needs a row of the configuration in
``runs/signoff.csv``. The row is written by a run with ``--record``, which ``--release`` refuses,
so R35 (``make signoff`` with ``--record``) writes it. Figures: setup +88.5 ps (func and capture,
SS), +328.9 ps (shift), hold +14.9 ps (FF), power 76.48 mW on the workload, static drop 0.983% on
``VDD`` and 0.890% on ``VSS`` against 1.3%, 56,312 placed cells, 45,809 in synthesis, mutants 26
of 30 and 19 of 20, coverage 100%.

The mutant trial left five survivors. Numbers 10 and 25 are release 1.1's. Number 14 inverts a
gate's test enable, and the activity bench fails on it. Number 16 holds the configuration
reset's port input of the reset select low, and the clock controller RTL bench fails on a copy
with it (``core_rst did not follow core_rst_n within 2500 ps in test mode``). Number 99 holds the
counters' gates open, a fault of power alone, which the activity bench passed, because it
compared those gates with the design's own enables. It now compares them with the enables that
the specification states (commit ``0efdf67``), and fails on a copy with the mutant (``u_stats.g_count[0].u_cg_count: 336 pulses with its enable low`` in the workload run).

Worst paths, hold and gating checks
-----------------------------------

``make lp-worst-paths`` and ``make lp-hold-table`` on R34 give ``runs/r34_worst_paths.rst`` and
``runs/r34_hold_table.rst``. The worst setup in func is ``u_stats.inc[14]`` to ``u_stats.count``
(+88.5 ps), and the worst hold at FF is a FIFO read address (+14.9 ps), with scan links from
+15.9 ps. All launching registers there are RVT.

The clock gating checks at every gate (``make lp-gating-table``, routed layout, extracted
parasitics):

=======  ======  =====  ==========  ==================================  =========  ==========================
Mode     Corner  Gates  Setup (ps)  Worst setup gate                    Hold (ps)  Worst hold gate
=======  ======  =====  ==========  ==================================  =========  ==========================
func     SS      51     +323.9      ``u_scoreboard.g_ram[4]`` write      +133.0     ``u_stats.g_count[11]``
shift    SS      51     +611.1      ``u_ingress_b.u_ram`` read high     +133.0     ``u_stats.g_count[11]``
capture  SS      51     +323.9      ``u_scoreboard.g_ram[4]`` write      +133.0     ``u_stats.g_count[11]``
func     FF      51     +716.7      ``u_scoreboard.g_ram[4]`` write      +66.7      ``u_stats.g_count[11]``
shift    FF      51     +903.0      ``u_ingress_b.u_ram`` read high     +66.7      ``u_stats.g_count[11]``
capture  FF      51     +716.7      ``u_scoreboard.g_ram[4]`` write      +66.7      ``u_stats.g_count[11]``
=======  ======  =====  ==========  ==================================  =========  ==========================

Scan and clock controllers
--------------------------

The scan shift simulation of the routed netlist shifted all 16 chains (857 cycles). The scan
enable windows check takes in all 51 gates' test enables and passes with 75.3 ps at SS and 43.6 ps at FF. The clock controller netlist bench follows the trees through the gates with their
enables held on, over 8,153 core and 2,297 tap sinks with the register file clock pins. At FF it
passes. At SS it fails: every capture gives two full-width pulses at controllers, roots and
leaves, but the latest tap leaves (``u_ingress_b.type_mem``, behind its gate) lag the port edge
by 352 to 359 ps against the bench's bound of 350 ps, in shift and in capture, and the latest core
leaf lags 347 ps. The project's clock report gives 345.9 ps for the latest tap sink in capture at
SS, but it ranks rising edges only, and the bench judges falling edges too, which trail the rising
ones by up to 24 ps there (R38, ``runs/r38_lp_trees.rst``, which withdraws the earlier reading of
a simulation about 10 ps above the report). With the simulator's negative timing limits off the
lags were the same. R38 fixed it in the layout.

Power
-----

Sign-off's power at TT on the workload (R34), against release 1.1 (R14), and the project's
script (``make eco1-power-random``, ``make lp-power-random``) at ``test=random,seed=1``:

======================================  ============  ============  ==============  ==============
Part (mW)                               1.1 workload  1.4 workload  1.1 random, 1   1.4 random, 1
======================================  ============  ============  ==============  ==============
SRAMs, specification's estimate         24.0          24.0          24.00           24.00
SRAMs, Liberty, read clock pins         \             \             27.45           14.89
SRAMs, Liberty, write clock pins        \             \             26.71           9.49
SRAMs, Liberty, other pins, leakage     \             \             1.59            1.59
SRAMs, Liberty, all                     55.9          36.3          55.75           25.97
registers                               11.4          7.6           11.17           7.07
clock network                           4.6           3.7           4.68            3.58
combinational                           4.7           4.9           3.98            4.10
total                                   100.7         76.5          99.57           64.71
======================================  ============  ============  ==============  ==============

The script gives 100.75 and 76.53 mW on the workload, within 0.05 mW of sign-off's figures.
Its split of the SRAMs' Liberty power on the workload is 21.02 mW read and 13.49 mW write for
release 1.4, against 27.45 and 26.70 mW for release 1.1. The placed netlist was not run through
the script, which needs extracted parasitics, so the first figure of the release is the routed
one. R47 later ran the placed netlist with the placement's wire estimates in place
of extracted parasitics: 77.13 mW on the workload (``runs/r46_signoff.rst``).

The static drop (``runs/lp_drop_map.png``) is worst at scoreboard SRAM 2, 0.983% on ``VDD`` and
0.890% on ``VSS``, with 109.3 mA a rail. The M9 straps carry at most 14.7 mA (``VDD``) and 15.2
mA (``VSS``), at x 137 to 140 um.
