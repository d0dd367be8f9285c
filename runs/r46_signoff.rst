R46 and R47: sign-off of the five configurations at the head, and release 1.4's placed power
=============================================================================================

R46 is ``make signoff`` with the makefile's defaults (four threads for the layouts, eight jobs
for the sign-off runs) on a clean checkout of ``8a3c427`` in a folder of its own, with an empty
build folder. It is the first whole run after the clock controller netlist bench took in the
configuration tree's leaves (``bca9314``, ``799a4ac``). The build took 19 min and the judging
134 min (152.9 min in all, 06:08 to 08:41). The project's CI ran beside it for 18.7 min, and R47
beside its judging.

Layouts
-------

The final DEFs of all five layouts came out byte for byte as R42's (SHA-256 from
``cea1b61a9f530046``, ``ad3c991b76e23656``, ``6045dbbce3901673``, ``09f217aeb828a8c8`` and
``6a440bdf363856d3`` for releases 1.0 to 1.4, ``runs/r42_signoff.rst``).

Summary (``build/signoff/summary.txt``)
----------------------------------------

::

    bream_ftc: sign-off command exit 0, SIGNOFF PASS bream_ftc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    bream_ftc: PASS project-checks, clock-ctrl-bench, sync-jitter-bench, mode-timing
    bream_ftc_eco1: sign-off command exit 0, SIGNOFF PASS bream_ftc_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    bream_ftc_eco1: PASS project-checks
    bream_ftc_1g: sign-off command exit 0, SIGNOFF PASS bream_ftc_1g: 31 passed; not applicable: antenna, rebuilt, levels
    bream_ftc_1g: PASS grade-project-checks, grade-event-ports, grade-clock-ctrl-bench,
                  grade-sync-jitter-bench, grade-mode-timing, grade-hold-table
    bream_ftc_holes3: sign-off command exit 0, SIGNOFF PASS bream_ftc_holes3: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    bream_ftc_holes3: PASS holes3-project-checks, holes3-event-ports, holes3-clock-ctrl-netlist,
                      holes3-sync-jitter-bench, holes3-reset-start, holes3-mode-timing, holes3-hold-table
    bream_ftc_lp: sign-off command exit 0, SIGNOFF PASS bream_ftc_lp: 31 passed; not applicable: antenna, rebuilt, levels
    bream_ftc_lp: PASS lp-project-checks, lp-macro-places, lp-event-ports, lp-clock-ctrl-netlist,
                  lp-activity-bench, lp-sync-jitter-bench, lp-reset-start, lp-mode-timing, lp-hold-table
    SIGNED OFF

(The project checks of each configuration are joined on one line here; the summary gives one
line to each.)

Figures
-------

From each configuration's sign-off log (``figures:`` line and the mutant shares of its report).
Times in ps, setup at SS and hold at FF.

==================  ========  ======  ==========  ===================  ======  ===============
Configuration       Setup     Hold    Power (mW)  Mutants, control     Faults  Judged in
==================  ========  ======  ==========  ===================  ======  ===============
bream_ftc           +67.8     +12.1   100.69      28/30, 20/20         6/6     23 min
bream_ftc_eco1      +67.7     +11.7   100.74      29/30, 20/20         7/7     20 min
bream_ftc_1g        +36.6     +12.7   116.68      28/30, 20/20         11/11   26 min
bream_ftc_holes3    +44.2     +14.1   116.36      28/30, 20/20         13/13   36 min
bream_ftc_lp        +84.8     +15.6   76.49       26/30, 19/20         18/18   29 min
==================  ========  ======  ==========  ===================  ======  ===============

Every figure but the mutant shares is R42's. The draw changed again: release 1.1 caught 29 of
30 (R42: 28), the derivative 28 (R42: 29) and release 1.4 26 (R42: 27), and every bar was met.

Release 1.4's clock controller netlist bench, now with the configuration tree's leaves, passed
inside the run at SS and FF with the figures of R44: at SS the ``clk_core`` leaves lag 281, 325
and 308 ps, ``clk_tap`` 261, 294 and 288 ps and ``clk_cfg`` 346, 348 and 346 ps against 350 ps.
The derivative's passed as well. Release 1.4's sign-off log, in part::

    PASS  frozen       4 of 4 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  lvs          7 of 7 items passed, 158 s
    PASS  slack        51 of 51 items passed, 180 s
    PASS  crossings    11 of 11 items passed, 261 s
    PASS  routing      6 of 6 items passed, 387 s
    PASS  power        5 of 5 items passed, 601 s
    SIGNOFF PASS bream_ftc_lp: 31 passed; not applicable: antenna, rebuilt, levels

R47: a first power figure from the placed netlist
-------------------------------------------------

The project's power script needs parasitics, so release 1.4's first figure had been the routed
one. ``05b3741`` and ``ff0bfa1`` add ``make lp-power-placed-workload`` and
``lp-power-placed-random``: the router writes the placed database's netlist (tap cells left out,
as in the flow's final netlist) and the wire estimates of its placement as SPEF
(``flow/placed_parasitics.tcl``), the locked bench runs on that netlist in the simulator without
delays, and the script reports power at TT at the bench's activity. R47 ran both with the
scripts of ``ff0bfa1`` (the bad inputs at ``b6a794b``) on R46's placed database of release 1.4 (``3_place.odb``, SHA-256 from ``f0024685898724da``),
beside the judging of R46, and the routed targets on R46's final layout for comparison.

The estimate passes over the nets of ideal clocks, so the clocks are propagated before it.
Without that, the script failed with ``846 drivers of loaded nets without parasitics, first
clk_cfg``. With it, 783 drivers were still left: tie cell outputs, whose nets never switch. The
script now passes over tie cell nets and input ports that nothing reads, and says how many tie
nets it passed over. A loaded net without parasitics still fails it: ``make
lp-power-placed-case`` drops the first net from the SPEF (``tests/cases/power_spef_net_removed.awk``)
and the script fails with ``1 drivers of loaded nets without parasitics``; the dump with a
renamed scope and the missing dump fail as before.

The bench passed on the placed netlist in both tests (``ops_per_cycle`` 1.000 on the workload),
and 100.0% of the pins took their activity from the dump. Power at TT in mW:

======================================  =========  =========  =========  =========
Part                                    Workload   Workload   Random 1   Random 1
                                        placed     routed     placed     routed
======================================  =========  =========  =========  =========
SRAMs, specification's estimate         24.00      24.00      24.00      24.00
SRAMs, Liberty, read clock pins         21.02      21.02      14.89      14.89
SRAMs, Liberty, write clock pins        13.49      13.49      9.49       9.49
SRAMs, Liberty, other pins and outputs  0.02       0.02       0.04       0.04
SRAMs, Liberty, leakage                 1.55       1.55       1.55       1.55
registers                               11.04      7.66       9.92       7.07
clock network                           1.15       3.77       0.95       3.58
combinational                           4.87       5.04       4.01       4.10
total                                   77.13      76.54      64.85      64.72
======================================  =========  =========  =========  =========

The placed figure is 0.59 mW above the routed one on the workload, and under the goal of 82.0 mW.
Before the tree the gates and clock ports drive every register's clock pin on one unbuffered
net, so the clock network holds only the gates and the controllers (1.15 mW against 3.77 mW), and
the registers take 3.38 mW more. That the slow edges of those nets at the clock pins make the
difference is our reading; it was not traced.

R38's record gives 76.57 and 64.75 mW for the routed netlist with 97.4% of the pins annotated.
On R46's final layout, the same as R38's byte for byte, R47 gives 76.54 and 64.72 mW with 100.0%.
The script before and after ``ff0bfa1`` gives 76.54 mW on R47's dump, so the 0.03 mW lies in the
dump; its cause was not traced.
