R12: both releases from a clean checkout at the completed crossing list
=======================================================================

R12 cloned commit ``045af6f`` into a folder beside the lock folder, with ``build/`` linked to an
empty folder, and ran ``make signoff THREADS=8``. It repeats R10 at the commit whose crossing
list R11 completed, so that one run shows both configurations' verdicts from a clean build, and
this time with the lock compared. It took 49 min in all: the build from synthesis to release
1.1's views and their check, then the sign-off command and the project's checks on each layout.
The summary (``r12_signoff_report.txt`` holds it with each check's line)::

    bream_ftc: sign-off command exit 0, SIGNOFF PASS bream_ftc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    bream_ftc: PASS project-checks
    bream_ftc: PASS clock-ctrl-bench
    bream_ftc: PASS sync-jitter-bench
    bream_ftc: PASS mode-timing
    bream_ftc_eco1: sign-off command exit 0, SIGNOFF PASS bream_ftc_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    bream_ftc_eco1: PASS project-checks
    SIGNED OFF

The lock check passed for both configurations: the limits file is the locked one. The figures
equal R10's: setup +67.8 ps (1.0) and +67.6 ps (1.1) at SS, hold +12.1 and +11.8 ps at FF,
power 100.69 and 100.74 mW at the workload, faults 6 of 6 and 7 of 7, and the views check
passed on release 1.1's views.

The mutant draws were not R10's. In both configurations one slot held a mutant of tap A's
reset settle count (``settle != 2'd3`` stuck at 0), which the bench caught, where R10 and later
R14 drew tap B's request held low, which survives (``doc/test_plan.rst``). The other 29 mutants
of each draw, and their verdicts, are the same as R14's. Each draw thus caught 29 of 30 and left
only the scan output gate's input that the RTL ties low (9 in release 1.0, 10 in release 1.1).
The RTL, the bench and the configuration's mutant settings were the same in R10, R12 and R14,
and we did not find what moved the draw; the figures of release 1.1 name R14's draw.

R12 judged the layout of ``045af6f``, whose chain 0 has 665 flops. The commit after it balances
the chains (``r13_chain_balance.rst``), and R14 repeats this run on that commit.
