R05 Full sign-off: SIGNOFF PASS
===============================

Clean build and full sign-off run at commit ``cb121c9`` (``make signoff SIGNOFF_FLAGS=--record``,
eight threads, 16 min 31 s: 4 min of build to GDS and views, 11 min of sign-off, 1 min of own
checks). The verdict and summary:

::

    SIGNOFF PASS bream_ftc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS project-checks
    PASS clock-ctrl-bench
    PASS mode-timing
    SIGNED OFF

``r05_signoff_report.txt`` holds the command's report lines. The main figures went into
``signoff.csv``.

======================================  =================================  ===============
Target                                  Result                             Limit
======================================  =================================  ===============
Setup, every mode, SS with 5% OCV       +48.1 ps (func and capture)        0
Hold, every mode, FF                    +13.5 ps                           0
Insertion, func (clk_core/tap/cfg)      254 / 291 / 226 ps                 350 ps
Insertion, capture (clk_core/tap/scan)  304 / 285 / 266 ps                 350 ps
Skew (clk_core/tap/cfg)                 29.3 / 29.9 / 6.8 ps               80 ps
Skew clk_core with clk_cfg              35.1 ps                            80 ps
SRAM clock lead over its drivers        4.0 to 17.3 ps                     0 to 30 ps
SLVT share                              3.68% of cells                     35%
Static drop (VDD, VSS)                  1.47%, 1.30%                       2%
Router and DRC violations               0 and 0                            0
Placed cells                            52,432 (44,319 logic)              100,000
Utilization                             53.7% (52.5% at placement)         52% at start
ops_per_cycle                           1.000                              0.99
Mutants                                 28 of 30, 17 of 20                 26, 14
Coverage                                99.7% lines, 99.7% branches        90%
======================================  =================================  ===============

Insertion and skew come from our clock report on the final layout with its extracted
parasitics at SS. The SRAM clock lead comes from the flow's final report. Global routing ended
with an overflow of 1,200 on the adjusted track capacity (25.8% usage), which detailed routing
cleared in five rounds. The figures that touch the register files rest on their typical-only
abstract views and are estimates.

Not run or not judged: the ECO stage had no violation to fix, ASAP7 has no antenna rules,
``lock`` is not applicable where the locked limits' folder is absent (as in CI), and the
metastability case of the pointer clear (DR-17) cannot be simulated.

After this run the floorplan check gained two items, macro legality and cell supply pins. On
the placed layout the second found the four supply pins of the two lockup latches on no net,
because the stitch adds them after the power grid. Later stages had joined them (``grid``
passed here), and the stitch now runs the supply connection itself (commit after ``332649e``).
