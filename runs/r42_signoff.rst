R42 and R43: sign-off of the five configurations in one run
===========================================================

R42 is ``make signoff`` with the makefile's defaults (four threads for the layouts, eight jobs for
the sign-off runs) on a clean checkout of ``5743909`` in a folder of its own, with an empty build
folder. No temporary folder of an earlier sign-off run was left, and the disk had 74 GB free at
the start. The build took 23 min and the judging 156 min (179 min in all). The
project's CI ran beside it for 19 min.

Layouts
-------

The final DEFs of releases 1.1 to 1.4 came out byte for byte as the working build's (``cmp`` of
each ``final.def``): R32's for 1.1, 1.2 and 1.3, and R38's for 1.4. The working build holds no
final DEF of release 1.0 to compare with; its sign-off figures are R14's to the last digit
(setup +67.8 ps, hold +12.1 ps, power 100.69 mW). The first 16 hex digits of each file's SHA-256,
for later runs:

==========  =====================================  ==================
Release     File                                   SHA-256 (start)
==========  =====================================  ==================
1.0         ``build/flow/final.def``               ``cea1b61a9f530046``
1.1         ``build/eco1/flow/final.def``          ``ad3c991b76e23656``
1.2         ``build/grade/flow/final.def``         ``6045dbbce3901673``
1.3         ``build/holes3/flow/final.def``        ``09f217aeb828a8c8``
1.4         ``build/lp/flow/final.def``            ``6a440bdf363856d3``
==========  =====================================  ==================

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
bream_ftc           +67.8     +12.1   100.69      28/30, 20/20         6/6     25 min
bream_ftc_eco1      +67.7     +11.7   100.74      28/30, 20/20         7/7     24 min
bream_ftc_1g        +36.6     +12.7   116.68      28/30, 20/20         11/11   31 min
bream_ftc_holes3    +44.2     +14.1   116.36      29/30, 20/20         13/13   39 min
bream_ftc_lp        +84.8     +15.6   76.49       27/30, 19/20         18/18   37 min
==================  ========  ======  ==========  ===================  ======  ===============

Every bar of the mutants check was met. Each configuration's time includes its project checks.

R43: the configuration tree's leaves
------------------------------------

After R42, ``bca9314`` extended the clock controller netlist bench to three leaves of the
``clk_cfg`` tree (``doc/test_plan.rst``). R43 ran it at that commit on R42's build, with its bad
inputs:

==========================================  ==========================================================
Target                                      Result
==========================================  ==========================================================
``make clock-ctrl-bench``                   BENCH PASS in both simulators (RTL, leaves are the domain
                                            clocks)
``make lp-clock-ctrl-netlist``              PASS at SS and FF. ``clk_cfg`` leaves lag their reference
                                            by 346, 345 and 346 ps at SS (bound 350 ps) and 194, 191
                                            and 194 ps at FF
``make holes3-clock-ctrl-netlist``          PASS; ``clk_cfg`` leaves 284, 287 and 287 ps at SS, 163,
                                            167 and 166 ps at FF
``make grade-clock-ctrl-netlist``           PASS; ``clk_cfg`` leaves 283, 285 and 284 ps at SS, 165,
                                            167 and 167 ps at FF
``make *-clock-ctrl-netlist-case``          all 10 bad inputs fail with their messages on each
                                            of the three layouts, ``clock_ctrl_late_cfg_leaf`` with
                                            ``clk_cfg leaf nearest lags its reference`` by 687, 633
                                            and 635 ps
``make lp-clock-ctrl-netlist-gate-case``    fails as before: ``capture clk_core leaf nearest: 0
                                            pulses``
==========================================  ==========================================================

Release 1.4's chosen ``clk_cfg`` leaves are ``u_regs.axi_rdata[22]`` (nearest, ungated),
``u_regs.snap_toggle`` (farthest, behind ``u_regs.u_cg_config``) and ``u_regs.axi_rdata[28]``
(most distorted). Their lag at SS is the falling edge behind ``scan_clk`` in shift and capture,
which the timer gave as 346.9 ps (``runs/r38_lp_trees.rst``): 4 ps inside the bound.

``clock_ctrl_unsynchronized_reset`` had changed nothing in release 1.4's netlist, which keeps no
net of the name that its edit looked for. It now finds the synchronizer flop's loads through the
flop's output pin and fails the extraction on all three layouts with ``core_rst:
u_clocking.u_core_reset_sync.rst does not compute the reset``. Release 1.4's netlist case targets
are not among its sign-off checks, so this had not shown in any sign-off run.

The bench change came after R42, so R42's project checks ran the bench without the
configuration tree's leaves; R43 ran the new one on the same layouts.

R44: the farthest leaf by its latest edge
-----------------------------------------

``799a4ac`` takes each tree's farthest leaf by its latest edge of either kind at
SS instead of its latest rise, since the bench judges every edge and the falling edge trails the
rising one further at each stage. R44 ran the netlist benches and their bad inputs at that commit
on the working build, whose layouts of releases 1.2, 1.3 and 1.4 are R42's byte for byte.

===================  ==========================================  ==============================
Layout               Farthest leaves that changed                Lags at SS, nearest, farthest,
                                                                 distorted
===================  ==========================================  ==============================
release 1.4          ``clk_cfg``: ``u_regs.axi_rdata[5]`` in     ``clk_core`` 281, 325, 308 ps;
                     place of ``u_regs.snap_toggle``             ``clk_tap`` 261, 294, 288 ps;
                                                                 ``clk_cfg`` 346, 348, 346 ps
release 1.3          none                                        ``clk_cfg`` 284, 287, 287 ps
release 1.2          none                                        ``clk_cfg`` 283, 285, 284 ps
===================  ==========================================  ==============================

All three pass at SS and FF, the ten bad inputs fail each of them with their messages, and the
gate-off input fails release 1.4's. Release 1.4's ``clk_cfg`` leaf with the latest edge lags
``scan_clk`` by 348 ps at SS, 2 ps inside the bench's 350 ps.
