R61: the whole sign-off with no lost beat in a tap reset
========================================================

The specification's ``tap_rst_n`` row keeps the FIFO pointers and contents, so every beat that
the ports took is kept. The locked testbench had still let each tap reset lose one beat that the
ports had taken: the windows of each random tap reset, of each tap reset with kept pointers and of
the tap edge sweep allowed one lost beat, and the handshake check charged one lost beat to a tap
reset when no core reset explained it. ``2ce0812`` copies the locked testbench again, in which
these windows allow no lost beat and the handshake check charges nothing to a tap reset. Nothing
else in the testbench changed, and no RTL, constraint or layout script changed.

R61: make signoff on a clean checkout of 2ce0812
------------------------------------------------

R61 is ``make signoff`` with the makefile's defaults (four threads for the layouts, eight jobs for
the sign-off runs) on a clean checkout of ``2ce0812`` with an empty build folder. The build took
26 min and the judging 176 min (03:19 to 06:15). Every final DEF equals R59's byte for byte, and
every sign-off figure equals R59's but for the bench's run time. The ``record`` check compared each
configuration's figures with ``runs/signoff.csv`` and passed. Summary (project checks joined on
one line per configuration)::

    bream_ftc: sign-off command exit 0, SIGNOFF PASS bream_ftc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    bream_ftc: PASS project-checks, clock-ctrl-bench, sync-jitter-bench, mode-timing, tap-reset-bench
    bream_ftc_eco1: sign-off command exit 0, SIGNOFF PASS bream_ftc_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    bream_ftc_eco1: PASS project-checks, eco1-tap-reset-bench
    bream_ftc_1g: sign-off command exit 0, SIGNOFF PASS bream_ftc_1g: 31 passed; not applicable: antenna, rebuilt, levels
    bream_ftc_1g: PASS grade-project-checks, grade-event-ports, grade-clock-ctrl-bench, grade-sync-jitter-bench,
                  grade-mode-timing, grade-hold-table, grade-tap-reset-bench
    bream_ftc_holes3: sign-off command exit 0, SIGNOFF PASS bream_ftc_holes3: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    bream_ftc_holes3: PASS holes3-project-checks, holes3-event-ports, holes3-clock-ctrl-netlist, holes3-sync-jitter-bench,
                      holes3-reset-start, holes3-mode-timing, holes3-hold-table, holes3-tap-reset-bench
    bream_ftc_lp: sign-off command exit 0, SIGNOFF PASS bream_ftc_lp: 31 passed; not applicable: antenna, rebuilt, levels
    bream_ftc_lp: PASS lp-project-checks, lp-macro-places, lp-event-ports, lp-clock-ctrl-netlist, lp-activity-bench,
                  lp-sync-jitter-bench, lp-reset-start, lp-mode-timing, lp-hold-table, lp-tap-reset-bench
    SIGNED OFF

Every run of the testbench passed with the new limits: the bench, coverage, the gate-level runs on
the synthesized and final netlists from three random starts and all ones, the mutants and the
faults, in all five configurations. ``test=reset_tap`` loses no beat in any configuration, on
the RTL and on every netlist::

    reset_tap: 0 beats lost inside 152 reset windows, explained with at most 0 for each core reset

The sign-off figures, times in ps, setup at SS and hold at FF, equal R59's:

==================  ========  ======  ==========  =================  ======  =================
Configuration       Setup     Hold    Power (mW)  Mutants, control   Faults  Static drop
==================  ========  ======  ==========  =================  ======  =================
bream_ftc           +65.5     +13.0   100.91      28/30, 20/20       6/6     1.35%, 1.22%
bream_ftc_eco1      +65.5     +9.1    100.96      28/30, 20/20       7/7     1.35%, 1.22%
bream_ftc_1g        +45.6     +13.4   116.82      28/30, 20/20       11/11   0.60%, 0.72%
bream_ftc_holes3    +41.5     +13.5   116.21      28/30, 20/20       13/13   0.62%, 0.65%
bream_ftc_lp        +74.9     +15.6   76.54       26/30, 19/20       18/18   0.98%, 0.89%
==================  ========  ======  ==========  =================  ======  =================

In every configuration the mutants that survive are those that survived in R59: the test mode
inverted at a scan output gate and tap B's request stuck at 0 in ``request || !finished``, and in
release 1.4 also its three of R59 (a clock gate's test enable, the ``cfg_clk`` reset select and
the counters' reset copy). Only their numbers move, since the draw follows the build folder's
path. The stricter windows catch no further mutant, and every fault is caught as in R59.

``make reset-start`` at ``2ce0812`` passed 76 runs from random starts (19 reset cases, seeds 1 to
4, ``clk_core`` at 1.176 ns).
