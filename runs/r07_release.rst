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

DRC over more of the die
------------------------

The ``drc`` check of R07 ran the deck on 48 of the die's 238 windows of 10 um. On the same GDS,
which run R08 rebuilt bit for bit, we ran it again with ``--seed`` 2, 3, 4 and 5, three threads
each and each with its own output folder. The five draws covered 129 distinct windows, 54% of
the die, and none found a violation outside the rules that stock blocks also break.

=======  ========  ==========  ==========================================  ========
Run      Windows   Violations  Markers in rules that stock blocks break    Time (s)
=======  ========  ==========  ==========================================  ========
R07      48        0           26,970 in 14 rules                          in run
seed 2   48        0           27,272 in 14 rules                          567
seed 3   48        0           26,897 in 14 rules                          515
seed 4   48        0           25,984 in 13 rules                          486
seed 5   48        0           26,260 in 15 rules                          511
=======  ========  ==========  ==========================================  ========

The window centres, rounded to 1 um, as read from the clipped GDS that each run keeps:

* R07: (5,14) (24,14) (24,33) (34,33) (44,23) (44,33) (54,14) (54,23) (54,33) (54,52) (73,52) (80,23) (83,5) (83,43) (83,52) (95,14) (103,52) (113,14) (123,14) (132,5) (132,14) (145,43) (152,43) (162,5) (162,23) (182,5) (182,14) (189,43) (192,14) (201,5) (201,23) (201,30) (211,5) (211,14) (211,33) (221,33) (260,23) (260,43) (270,33) (270,52) (270,61) (280,61) (290,14) (300,14) (300,23) (300,52) (310,23) (310,33)
* seed 2: (24,33) (34,6) (35,52) (44,14) (44,61) (54,43) (54,52) (64,52) (73,33) (83,33) (83,43) (103,14) (103,33) (113,14) (113,23) (113,33) (113,52) (132,14) (142,5) (142,14) (152,52) (162,23) (182,14) (182,33) (182,43) (189,43) (192,14) (201,5) (201,14) (211,14) (211,23) (221,23) (252,33) (253,60) (260,5) (260,33) (260,43) (260,61) (270,43) (270,61) (280,14) (280,52) (290,14) (290,23) (290,52) (300,6) (310,6) (310,14)
* seed 3: (34,6) (34,33) (54,33) (54,43) (54,52) (54,61) (59,23) (64,33) (73,52) (73,61) (74,5) (74,14) (83,52) (92,51) (95,14) (103,14) (103,23) (113,14) (113,23) (113,52) (120,43) (142,5) (152,14) (152,23) (152,33) (152,43) (162,5) (172,14) (172,23) (182,5) (182,14) (182,23) (182,33) (182,52) (192,14) (201,23) (214,52) (221,14) (221,43) (231,23) (251,5) (253,23) (260,43) (280,23) (280,33) (300,33) (300,43) (318,6)
* seed 4: (4,43) (34,6) (34,23) (34,33) (44,6) (54,5) (54,52) (54,61) (59,23) (64,33) (64,52) (64,61) (73,52) (73,61) (83,43) (83,52) (95,23) (103,14) (113,14) (113,23) (113,52) (120,52) (123,23) (145,52) (152,33) (152,43) (162,23) (172,14) (182,5) (192,5) (192,23) (201,23) (211,5) (221,14) (221,23) (251,43) (252,33) (260,14) (260,61) (270,33) (270,61) (280,14) (280,52) (290,14) (290,52) (290,61) (300,14) (310,6)
* seed 5: (34,6) (34,23) (44,14) (44,33) (54,43) (54,52) (64,43) (64,52) (73,52) (73,61) (74,14) (83,33) (103,14) (103,23) (113,5) (113,14) (113,23) (120,43) (123,14) (123,23) (142,14) (152,14) (152,23) (152,43) (162,5) (162,14) (189,43) (192,14) (192,23) (201,5) (211,14) (214,43) (221,23) (221,33) (251,5) (253,60) (260,52) (260,61) (270,33) (270,52) (280,61) (300,6) (300,14) (310,6) (310,23) (310,33) (318,6) (318,43)

Not run or not judged: ASAP7 has no antenna rules, the ECO stage had nothing to fix, and the
SRAM figures rest on abstract views. The mutant survivors 9 and 29 are explained in ``doc/test_plan.rst``.
