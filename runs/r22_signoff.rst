R21 and R22 Three configurations from a clean checkout
======================================================

R22 cloned commit ``f0bfb39`` into a folder beside the lock folder, with ``build/`` linked to an
empty folder, and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. The build ran from
synthesis to release 1.1's views, then the grade from its copy of the sources to its views, and
the sign-off command and the project's checks then judged each configuration on its own layout.
It took 95 min in all. ``signoff run signoff/bream_ftc_1g.toml --release`` then ran on the
same build. ``r22_signoff_report.txt`` holds the summary and each check's line.

R21 was the same run on ``207d3cd``. It was stopped during release 1.1's sign-off, after release
1.0 had passed and been signed off, because the working tree's run R20 had shown the grade's
clock slew miss (``r16_grade_closure.rst``). Its release 1.0 figures equal R22's.

Summary
-------

::

    bream_ftc: sign-off command exit 0, SIGNOFF PASS bream_ftc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    bream_ftc: PASS project-checks
    bream_ftc: PASS clock-ctrl-bench
    bream_ftc: PASS sync-jitter-bench
    bream_ftc: PASS mode-timing
    bream_ftc_eco1: sign-off command exit 0, SIGNOFF PASS bream_ftc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    bream_ftc_eco1: PASS project-checks
    bream_ftc_1g: sign-off command exit 0, SIGNOFF PASS bream_ftc_1g: 30 passed; not applicable: antenna, rebuilt, levels, record
    bream_ftc_1g: PASS grade-project-checks
    bream_ftc_1g: PASS grade-event-ports
    bream_ftc_1g: PASS grade-clock-ctrl-bench
    bream_ftc_1g: PASS grade-sync-jitter-bench
    bream_ftc_1g: PASS grade-mode-timing
    bream_ftc_1g: PASS grade-hold-table
    SIGNED OFF

Figures
-------

=====================================  ==================  ==================  ==================
Figure                                 ``bream_ftc``       ``bream_ftc_eco1``  ``bream_ftc_1g``
=====================================  ==================  ==================  ==================
Core period                            1.176 ns            1.176 ns            1.000 ns
Setup, SS                              +67.8 ps            +67.7 ps            +36.6 ps
Hold, FF                               +12.1 ps            +11.7 ps            +12.7 ps
Power at the workload                  100.7 mW            100.7 mW            116.7 mW
Static drop, worst rail                1.35%               1.35%               0.94%
Mutants (all, control), coverage       28/30, 20/20, 100%  28/30, 20/20, 100%  29/30, 20/20, 100%
Faults caught                          6 of 6              7 of 7              11 of 11
=====================================  ==================  ==================  ==================

Releases 1.0 and 1.1 came out as released: ``--record`` wrote release 1.0's rows of
``runs/signoff.csv`` unchanged, and release 1.1's with the figures of R14 (setup +67.7 ps, hold
+11.7 ps), where the file had held those of an earlier run (+67.6 and +11.75 ps). The grade's
rows are new.

The grade's mutant draw left one survivor, the scan output gate's input that the RTL ties low
(number 10). Its faults check caught all 11 faults, with ``flop_off_chain`` on the grade's
routed netlist and ``evt_valid_held_in_reset`` through the four-state check.

The grade's project checks on its layout all passed. Their figures are in the README and in
``doc/test_plan.rst``, the worst paths in ``r22_worst_paths.rst``, the worst hold into the SRAM
inputs and scan links in ``r22_hold_table.rst``, and the drop map in ``grade_drop_map.png``.

Release check
-------------

``signoff run signoff/bream_ftc_1g.toml --release -j 14`` took 18 min on R22's build and ended::

    SIGNOFF PASS bream_ftc_1g: 31 passed; not applicable: antenna, rebuilt, levels

The record check compared the 20 figures with the rows that R22 had just written, and nothing
was open: ``signoff/pending`` does not exist. Its figures equal R22's.
