R39 to R41 sign-off of the five configurations
==============================================

R39 is ``make signoff THREADS=4 SIGNOFF_JOBS=14`` on a clean checkout of ``79c1276`` in a folder
of its own, with an empty build folder. The build took 22 min and the judging 137 min (159 min in
all), with the project's CI run beside it for its first 23 min.

Layouts
-------

All five final DEFs came out byte for byte as before: releases 1.0, 1.1, 1.2 and 1.3 as R32's
(``cmp`` of each ``final.def``), and release 1.4 as R38's, which was built with eight threads.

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
    bream_ftc_holes3: sign-off command exit 137, Killed
    bream_ftc_holes3: PASS holes3-project-checks, holes3-event-ports, holes3-clock-ctrl-netlist,
                      holes3-sync-jitter-bench, holes3-reset-start, holes3-mode-timing, holes3-hold-table
    bream_ftc_lp: sign-off command exit 1, SIGNOFF FAIL bream_ftc_lp (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels
    bream_ftc_lp: PASS lp-project-checks, lp-macro-places, lp-clock-ctrl-netlist, lp-activity-bench,
                  lp-sync-jitter-bench, lp-reset-start, lp-mode-timing, lp-hold-table
    bream_ftc_lp: FAIL lp-event-ports
    NOT SIGNED OFF: bream_ftc_holes3:signoff bream_ftc_lp:signoff bream_ftc_lp:lp-event-ports

(The project checks of each configuration are joined on one line here; the summary gives one
line to each.)

Causes
------

- The derivative's sign-off run passed every check up to ``goals`` and was then killed by the
  kernel's out-of-memory killer in its ``faults`` check, which at 14 jobs built 14 copies of the
  project and compiled their benches at once on a machine of 48 GB. Its copies, about 3 GB each, stayed in the
  temporary folder.
- The clock-gated release's ``faults`` check then could not build its clean copies: two
  simulator builds failed, and the run's own record of them could not be read. The disk had 4.5
  GB free when it was looked at after the run, with those leftover copies on it, so a full disk
  is the likely cause; the failed builds' logs do not name it. Every other check passed, ``record``
  included. The leftovers were removed after the run.
- ``lp-event-ports`` held the event output registers to the grade's 280 ps, which it took by
  default: func ``evt_valid`` 296.2 ps and ``evt_data`` 297.5 ps, capture 296.2 and 297.6 ps,
  with slack to the ports of +118.8 and +122.4 ps and ``evt_valid``'s register driving its port
  alone. Release 1.4 keeps release 1.1's event port budget, where the top takes 530 ps of the
  period, and the derivative's check holds the same registers to 350 ps. Since ``95f0675`` the
  clock-gated release's check does too, and it passes on the same layout (``make
  lp-event-ports``, func and capture); its bad input (a 200 ps limit) still fails it.

Judged again
------------

R40 is ``signoff run signoff/bream_ftc_holes3.toml -j 8`` on R39's build (30 min): ``SIGNOFF PASS
bream_ftc_holes3: 30 passed``, faults 13 of 13.

R41 is ``signoff run signoff/bream_ftc_lp.toml --release -j 8`` at ``95f0675`` on the working
build, whose release 1.4 layout is R38's (byte for byte R39's): ``SIGNOFF PASS bream_ftc_lp: 31 passed`` with nothing open (28 min), the same figures as R38 (setup +84.8 ps, hold +15.6 ps, power 76.49 mW), mutants 27 of 30 and 19 of 20, faults 18 of 18.

A whole ``make signoff`` of the five configurations with eight sign-off jobs, the makefile's
default, has not been run.
