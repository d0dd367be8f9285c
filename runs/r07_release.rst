R07 Release build: SIGNOFF PASS with the new checks
===================================================

Clean build of commit ``ffd2521`` in a fresh checkout with an empty ``build/``, then the full
sign-off with ``--record`` (``make signoff THREADS=8`` for the build and views, 10 min 34 s, and
``make signoff-judge SIGNOFF_FLAGS=--record``, 21 min 47 s, on eight threads). The first attempt
asked for ``--release --record`` together, which the sign-off command refuses ("CI and releases
compare figures with the record"), so the record was written in this run and the release bars
are applied in a run of their own on the release commit. The verdict and summary:

::

    SIGNOFF PASS bream_ftc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS project-checks
    PASS clock-ctrl-bench
    PASS sync-jitter-bench
    PASS mode-timing
    SIGNED OFF

``r07_signoff_report.txt`` holds the command's report lines. The main figures went into
``signoff.csv``. Against R05 the build has the pointer-clear change of DR-20, the floorplan of
R06, the scan enable check, the clock report at FF, the bench with late synchronizer bits and
six planted faults.

==================================  =====================  =====================  ===========
Figure                              R05 (``cb121c9``)      R07 (``ffd2521``)      Limit
==================================  =====================  =====================  ===========
Setup, func and capture (SS)        +48.1 ps               +67.8 ps               0
Hold (FF)                           +13.5 ps               +12.1 ps               0
Global route overflow handed on     977 tracks             46 tracks              0
Detailed routing rounds             6                      6, then repair         \
clk_core insertion, func, capture   254, 304 ps            272, 288 ps            350 ps
Skew, clk_core with clk_cfg         35.1 ps                44.6 ps                80 ps
Static drop (VDD, VSS)              1.47%, 1.30%           1.35%, 1.22%           2%
Power at the workload (TT)          101.3 mW               100.7 mW               estimate
Placed cells                        52,432                 51,469                 100,000
Routed wire length                  435,201 um             371,008 um             \
SLVT share                          3.68%                  4.17%                  35%
Mutants, all and control            28/30, 17/20           28/30, 20/20           26, 14
Coverage, lines and branches        99.7%, 99.7%           100%, 100%             90%
Faults caught                       none listed            6 of 6                 all
Scan enable, least slack SS, FF     not checked            117.0, 72.6 ps         0
==================================  =====================  =====================  ===========

Not run or not judged: ASAP7 has no antenna rules, the ECO stage had nothing to fix, and the
SRAM figures rest on abstract views. The mutant survivors 9 and 29 are explained in ``doc/test_plan.rst``.
