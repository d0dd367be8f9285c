R38 trees of the clock-gated release with every leaf edge under 350 ps
======================================================================

R38 is the clock-gated release laid out again from the placed database of R33 (the clock tree
onward, eight threads, ``make lp-final``) at commit ``5767432``, its project checks, and
``signoff run signoff/bream_ftc_lp.toml --record -j 10`` on it (22 min). Its layout is release
1.4's final one; R33's (``runs/r33_lp_layout.rst``) is the one before it.

Cause
-----

R33's clock controller netlist bench failed at SS with tap leaves 352 to 359 ps behind the port,
against its bound of 350 ps, while the project's clock report gave at most 345.9 ps. The clock
report ranks rising edges, and the bench judges every edge of a leaf. The timer's arrivals on R33's
routed layout with extracted parasitics, without derates, rising and falling, at the latest sink of
each tree (a query on the layout, not a project check):

=======  ===========================  =============  ==============  =============  ==============
Mode     Clock and tree               R33 rise (ps)  R33 fall (ps)   R38 rise (ps)  R38 fall (ps)
=======  ===========================  =============  ==============  =============  ==============
func     ``clk_core``                 330.5          348.3           306.4          316.3
func     ``clk_tap``                  289.9          305.9           277.2          289.8
func     ``clk_cfg``                  282.7          308.8           261.9          284.7
capture  ``clk_core``                 330.1          348.6           306.4          325.4
capture  ``clk_tap``                  345.9          369.7           276.7          294.7
capture  ``scan_clk``, cfg tree       324.9          358.0           315.3          346.9
shift    ``scan_clk``, core tree      310.2          334.1           306.6          321.3
shift    ``scan_clk``, tap tree       326.4          352.2           272.2          289.6
shift    ``scan_clk``, cfg tree       323.8          358.0           314.1          346.9
=======  ===========================  =============  ==============  =============  ==============

A fall counts from the reference's falling edge. At SS every tree buffer lets the falling edge
fall 2 to 3 ps further behind the rising one, and the regular-threshold cells ahead of the tree
more: on R33's capture path of ``clk_tap`` the pulse passed the controller's gate
(``ICGx1_ASAP7_75t_R``, 35.6 ps) and the test clock cell (``AO21x1_ASAP7_75t_R``, 26.5 ps),
then two delay cells at the tree root. The bench's lags of 352 to 359 ps lie between the
timer's rising and falling arrivals, so R33's note that the simulation runs about 10 ps above the
report is withdrawn: the report left out the falling edges.

Fix
---

- ``flow/cts.tcl``: where the configuration sets ``CLOCK_ENTRY_SLVT`` (release 1.4 only, in
  ``lp/config.mk``), the clock controllers' gates and the clock muxes' test clock and select
  cells take the tree's threshold ahead of the tree builder (8 cells).
- ``flow/post_cts.tcl``: a configuration may give the tap tree a longer lead over the core tree
  (``CLOCK_TAP_TREE_LEAD``); release 1.4 gives 50 ps. The crossings between the two trees are
  bounded without clock latency, and no limit ties them. In R38 the tap tree came out with no
  delay cell at its root (R33: two), and it would have had none at 25 ps either (mean arrivals
  310.5 ps core and 295.1 ps tap); the configuration tree took four (R33: five).

The flows of releases 1.0 to 1.3 set neither variable, and their layouts are unchanged (R39).

Figures
-------

=================================================  ===========================  ===========================  ==========
Figure                                             R33                          R38                          Limit
=================================================  ===========================  ===========================  ==========
Setup after the tree, placement estimate, SS       +0.6 ps (capture)            +42.9 (func), +43.6 ps       -59 ps
                                                                                (capture)
Insertion, func (core, tap, cfg), SS               330.5, 289.9, 282.7 ps       306.4, 277.2, 261.9 ps       350 ps
Insertion, capture (core, tap, scan), SS           330.1, 345.9, 324.9 ps       306.4, 276.7, 315.3 ps       350 ps
Skew (core, tap, cfg), func, SS                    38.2, 27.3, 11.5 ps          36.8, 26.4, 11.7 ps          80 ps
Skew, ``clk_core`` with ``clk_cfg``                59.3 ps                      56.2 ps                      80 ps
Insertion, func (core, tap, cfg), FF               209.2 ps at most             183.2, 168.8, 164.6 ps       \
SRAM clock lead through the gates                  4.5 to 19.4 ps               3.6 to 22.4 ps               0 to 30 ps
SLVT share                                         5.49%                        5.26%                        35%
Scan enable windows, SS and FF                     75.3 and 43.6 ps             55.9 and 38.6 ps             0
Clock controller netlist bench, SS                 fails (tap leaves 352 to     passes (latest lag: core     350 ps
                                                   359 ps)                      325 ps, tap 294 ps)
Clock controller netlist bench, FF                 passes                       passes (core 186 ps, tap     350 ps
                                                                                171 ps)
Global route handed to detailed routing            36 tracks on 36 edges        97 tracks on 94 edges        0
ECO on the routed database                         1,206 cells                  1,224 cells                  \
Flow hold before and after the ECO                 +11.9, +15.5 ps              +12.0, +16.8 ps              +15 aim
=================================================  ===========================  ===========================  ==========

The setup after the tree is ``make lp-tree-timing``. The clock figures are ``make lp-project-checks`` (clock report at SS and FF, SLVT share, scan
shift of all 16 chains, four-state check, scan enable windows with all 51 gates' test enables;
all pass) and ``make lp-clock-ctrl-netlist`` on R38's layout. ``make
lp-clock-ctrl-netlist-gate-case`` fails as it must (``capture clk_core leaf nearest: 0 pulses``).

The clock gating checks at every gate (``make lp-gating-table``):

=======  ======  =====  ==========  ==================================  =========  ==========================
Mode     Corner  Gates  Setup (ps)  Worst setup gate                    Hold (ps)  Worst hold gate
=======  ======  =====  ==========  ==================================  =========  ==========================
func     SS      51     +359.9      ``u_ingress_b.u_ram`` read low      +131.1     ``u_stats.g_count[11]``
shift    SS      51     +570.7      ``u_ingress_a.u_ram`` read low      +131.1     ``u_stats.g_count[11]``
capture  SS      51     +359.9      ``u_ingress_b.u_ram`` read low      +131.1     ``u_stats.g_count[11]``
func     FF      51     +747.3      ``u_scoreboard.g_ram[7]`` write      +67.4      ``u_stats.g_count[11]``
shift    FF      51     +857.1      ``u_ingress_a.u_ram`` read low      +67.4      ``u_stats.g_count[11]``
capture  FF      51     +747.3      ``u_scoreboard.g_ram[7]`` write      +67.4      ``u_stats.g_count[11]``
=======  ======  =====  ==========  ==================================  =========  ==========================

Global route
------------

The global route handed 97 tracks on 94 gcell edges over the adjusted capacity to detailed
routing (R33: 36), all on edges with free tracks, and detailed routing ended with 0 violations.
The overflow (``runs/lp_congestion.png``, from the router's final report) sits on M6 over tap A's
low FIFO macro, as in R33, and in a band at 10 to 23 um between x 135 and 210 um below the
scoreboard macros. The placement is R33's, so the change comes from the new trees. No attempt was
made at it in R38.

R45 (``make lp-grt-probe`` at ``8eee5e2``, on R38's saved trees, four threads) routed the trees'
database again as the flow does and gave the same 97 tracks on 96 edges. Without the
non-default rules of the 49 clock root nets (double spacing) it gave 84 tracks on 83 edges, and
with the clock nets allowed down to M2 instead of M4, 96 tracks on 96 edges. The trees' wide root
nets account for 13 of the 97 tracks; the rest lies with the placement, which the next attempt
would take up (tap B's head entries, whose read data cross tap A's low FIFO macro on M6).

Sign-off (R38)
--------------

``runs/r38_signoff_report.txt``::

    PASS  frozen       4 of 4 items passed, 161 s
    PASS  slack        51 of 51 items passed, 190 s
    PASS  crossings    11 of 11 items passed, 227 s
    PASS  lvs          7 of 7 items passed, 274 s
    PASS  power        5 of 5 items passed, 645 s
    PASS  clocks       21 of 21 items passed, 734 s
    PASS  ir           2 of 2 items passed, 780 s
    PASS  gatesim      24 of 24 items passed, 808 s
    PASS  drc          3 of 3 items passed, 821 s
    PASS  mutants      2 of 2 items passed, 868 s
    PASS  faults       18 of 18 items passed, 423 s
    SIGNOFF PASS bream_ftc_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

Setup +84.8 ps (func and capture, SS; R33 and R34: +88.5), +411.8 ps (shift), hold +15.6 ps
(FF; R34: +14.9), power 76.49 mW on the workload (goal 82.0), static drop 0.983% on ``VDD`` and
0.890% on ``VSS`` at 109.3 mA a rail (as R34), 45,809 cells in synthesis. The row of
``runs/signoff.csv`` comes from this run (commit ``e710967``).

``make lp-worst-paths`` and ``make lp-hold-table`` give ``runs/r38_worst_paths.rst`` and
``runs/r38_hold_table.rst``: the worst setup is the scoreboard's entry loop (``s3_entry[3]`` to
``s3_entry[369]``), the worst hold a tap B FIFO write data input (+15.6 ps), scan links from
+16.6 ps, all launched by RVT registers. ``runs/lp_routed.png`` and ``runs/lp_drop_map.png`` are
drawn from R38's layout and sign-off run.

The project's power script on R38's routed netlist gives 64.75 mW at ``test=random,seed=1``
(R33's layout: 64.71 mW), with the same split but 4.13 mW combinational, and 76.57 mW on the
workload (R33's layout: 76.53 mW), with the SRAMs' Liberty power at 21.02 mW on read clocks and
13.49 mW on write clocks as before. It annotated 97.4% of the pins from the simulation's activity
in both runs.

Still open
----------

- The bench follows three leaves of each fast tree; the configuration tree's leaves are not in
  it. By the timer their falling edge in shift and capture lags ``scan_clk`` by 346.9 ps, 3.1 ps
  inside 350 ps, while the rising edge, which the insertion limit bounds, lags by 315.3 ps.
- The global route overflow grew from 36 to 97 tracks.
- ``lp-event-ports`` was not run on R38's layout before R39, which failed it against a 280 ps
  limit that it had taken by mistake (``runs/r39_signoff.rst``).
