R32, R35 and R36 make signoff and the clock-gated release's record run
======================================================================

R32 is ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean checkout of ``d70f143`` in a
folder of its own beside the lock folder, with an empty build folder. It built release 1.0, the
release 1.1 ECO, the 1.0 GHz grade and the derivative with four threads, and judged the four
configurations with eight jobs each, one after the other, while other work ran beside it. It
took 153 min and ended::

    bream_ftc: sign-off command exit 0, SIGNOFF PASS bream_ftc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    bream_ftc: PASS project-checks
    bream_ftc: PASS clock-ctrl-bench
    bream_ftc: PASS sync-jitter-bench
    bream_ftc: PASS mode-timing
    bream_ftc_eco1: sign-off command exit 0, SIGNOFF PASS bream_ftc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    bream_ftc_eco1: PASS project-checks
    bream_ftc_1g: sign-off command exit 0, SIGNOFF PASS bream_ftc_1g: 30 passed; not applicable: antenna, rebuilt, levels, record
    ...
    bream_ftc_holes3: sign-off command exit 0, SIGNOFF PASS bream_ftc_holes3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    ...
    bream_ftc_holes3: PASS holes3-hold-table
    SIGNED OFF

Every project check of the four passed, and the figures equal R14's, R22's and R30's. R30 had
left releases 1.0 and 1.2 without a whole ``SIGNOFF PASS`` at one commit, and R32 closes that.

R35, the same with the clock-gated release
------------------------------------------

R35 is ``make signoff THREADS=4 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` on a clean checkout of
``04947cc``, with five configurations. A first try at ``e109883`` stopped in the build, because
the tree hook's late delay cell reached an ungated port of release 1.0 and release 1.1's ECO then
found no single input buffer on ``axi_awvalid`` (ECO-0012). Commit ``04947cc`` gives that cell to
gated ports only.

R35 built all five layouts in 24 min. Each final netlist and DEF is byte for byte R32's for
releases 1.0 to 1.3 and R33's for release 1.4, so the clean checkout rebuilds every layout that
R32 and R34 judged. The judging had passed ``bream_ftc`` (``SIGNOFF PASS``, 29 checks, and every
project check) when it was stopped at 20:27, about 27 min a configuration at that pace, because
the whole run would not have ended within the session. Release 1.4's record was made by R36
instead.

R36, the clock-gated release's record
-------------------------------------

R36 is ``signoff run signoff/bream_ftc_lp.toml --record -j 14`` on R33's layout, which writes the
configuration's row in ``runs/signoff.csv``. It took 22 min and ended::

    PASS  mutants      2 of 2 items passed, 578 s
    PASS  power        5 of 5 items passed, 627 s
    PASS  clocks       21 of 21 items passed, 645 s
    PASS  ir           2 of 2 items passed, 685 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       18 of 18 items passed, 316 s
    SIGNOFF PASS bream_ftc_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

Its figures equal R34's. The row is committed in ``cfff1c1``.

R37 is ``signoff run signoff/bream_ftc_lp.toml --release -j 10`` at ``cfff1c1`` on the same
layout. It ran beside CI and took 25 min::

    PASS  mutants      2 of 2 items passed, 884 s
    PASS  faults       18 of 18 items passed, 476 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bream_ftc_lp: 31 passed; not applicable: antenna, rebuilt, levels

Mutants 27 of 30 and 19 of 20. The survivors are numbers 10, 14 and 16 of R34 and the counters'
gates held open (drawn as 100 here, 99 in R34); the activity bench and the clock controller RTL
bench fail on the last three (``runs/r33_lp_layout.rst``). CI passed at ``cfff1c1`` on a clean
checkout with an empty ``HOME`` in 23.1 min on four threads, beside R37.
