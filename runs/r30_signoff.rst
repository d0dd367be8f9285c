R30 and R31 make signoff with the derivative, and the derivative's release run
==============================================================================

R30 is ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean checkout of ``319e6d6`` in a
folder of its own beside the lock folder, with an empty build folder. It built release 1.0, the release
1.1 ECO, the 1.0 GHz grade and the derivative, and judged the four configurations with eight
jobs each, one after the other. It took 115 min. The summary::

    bream_ftc: sign-off command exit 1, SIGNOFF FAIL bream_ftc (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record
    bream_ftc: PASS project-checks
    bream_ftc: PASS clock-ctrl-bench
    bream_ftc: PASS sync-jitter-bench
    bream_ftc: PASS mode-timing
    bream_ftc_eco1: sign-off command exit 0, SIGNOFF PASS bream_ftc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    bream_ftc_eco1: PASS project-checks
    bream_ftc_1g: sign-off command exit 1, SIGNOFF FAIL bream_ftc_1g (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record
    bream_ftc_1g: PASS grade-project-checks
    bream_ftc_1g: PASS grade-event-ports
    bream_ftc_1g: PASS grade-clock-ctrl-bench
    bream_ftc_1g: PASS grade-sync-jitter-bench
    bream_ftc_1g: PASS grade-mode-timing
    bream_ftc_1g: PASS grade-hold-table
    bream_ftc_holes3: sign-off command exit 0, SIGNOFF PASS bream_ftc_holes3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    bream_ftc_holes3: PASS holes3-project-checks
    bream_ftc_holes3: PASS holes3-event-ports
    bream_ftc_holes3: PASS holes3-clock-ctrl-netlist
    bream_ftc_holes3: PASS holes3-sync-jitter-bench
    bream_ftc_holes3: PASS holes3-reset-start
    bream_ftc_holes3: PASS holes3-mode-timing
    bream_ftc_holes3: PASS holes3-hold-table
    NOT SIGNED OFF: bream_ftc:signoff bream_ftc_1g:signoff

The derivative's figures equal R29's (``runs/r27_holes3_routing.rst``): setup +44.2 ps, hold
+14.1 ps, static drop 0.834% and 0.851%. Releases 1.0, 1.1 and 1.2 gave the figures of R07, R14
and R22, and ``runs/signoff.csv`` gained only the derivative's rows.

Both failures are one fault, ``three_capture_pulses``, which release 1.0's and the grade's
configurations plant in the clock controller and expect the RTL clock controller bench to report
as ``controller: 3 pulses``. The bench caught it, but it now also checks three leaves per tree,
and the make target printed only the last five error lines, all of them leaves::

    ERROR 1176574 ps: capture clk_tap leaf nearest: 3 pulses
    ERROR 1176574 ps: capture clk_tap leaf farthest: 3 pulses
    ERROR 1176574 ps: capture clk_tap leaf distorted: 3 pulses
    [1196574] %Fatal: ftc_clock_ctrl_tb.sv:735: Assertion failed in ftc_clock_ctrl_tb: BENCH FAIL (100 errors)

Commit ``799ef1d`` prints the first eight error lines, which begin with the tree roots and the
controllers (``capture clk_core controller: 3 pulses``), and the last line. With the fault
planted on a copy of that commit the target failed and printed the controller's message.

R31
---

R31 ran on R30's build after ``git pull`` to ``799ef1d`` and ``make holes3-src``, which wrote the
derivative's copy again with the new bench cases (``holes3/tb.patch``) and the two new faults.
The layout is R30's, since neither commit changed anything that builds it.

``signoff run signoff/bream_ftc_holes3.toml --release -j 9`` took 25 min and ended::

    PASS  mutants      2 of 2 items passed, 971 s
    PASS  faults       13 of 13 items passed, 500 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bream_ftc_holes3: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The mutants drawn were 28 of 30 caught, with the known survivors 10 (the scan output gate) and
26 (tap B's request), and 20 of 20 control mutants. Coverage was 100%.

``signoff run signoff/bream_ftc.toml --only faults`` on the same build passed 6 of 6.
``signoff run signoff/bream_ftc_1g.toml --only faults`` passed 11 of 11. These are ``SIGNOFF PARTIAL`` runs of one check, so releases 1.0 and 1.2 have
no whole ``SIGNOFF PASS`` at ``799ef1d``.
