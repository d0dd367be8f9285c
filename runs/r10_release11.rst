R10 and R11: both releases from a clean checkout, and release 1.1's release run
================================================================================

R10 cloned commit ``5199a20`` into a new folder with an empty ``build/`` and ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` on eight threads. A first attempt at ``fc80879`` had stopped
at the views, whose rules named the ECO's layout before the ECO's make include had defined it,
and ``5199a20`` moved that include ahead. The build took 3 min 14 s
from synthesis through release 1.0's layout, the patched copy, its synthesis, the ECO and release
1.1's views. Judging took 37 min: 19 min 38 s for ``bream_ftc`` and its checks, 17 min 25 s for
``bream_ftc_eco1`` and its checks. The summary::

    bream_ftc: sign-off command exit 0, SIGNOFF PASS bream_ftc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    bream_ftc: PASS project-checks
    bream_ftc: PASS clock-ctrl-bench
    bream_ftc: PASS sync-jitter-bench
    bream_ftc: PASS mode-timing
    bream_ftc_eco1: sign-off command exit 1, SIGNOFF FAIL bream_ftc_eco1 (not signed off): 28 passed; failed: crossings; not applicable: lock, antenna, rebuilt, levels, record
    bream_ftc_eco1: PASS project-checks
    NOT SIGNED OFF: bream_ftc_eco1:signoff

The crossing check found two crossings that no entry lists, in capture mode only::

    fail unlisted/capture: 2 crossings with no [[crossing]] entry: u_formatter.empty_copy (clk_core)
    to u_regs.axi_rdata[2] (scan_clk), u_formatter.evt_valid (clk_core) to u_regs.axi_rdata[2] (scan_clk)

These are the waiting flag's inputs into the read data register. In capture the register domain
runs on ``scan_clk``, which the tester holds low while the fast domains take their two pulses,
so the flag is static when the register captures it. That is the reason already given for the
register domain's other capture crossings, and commit ``ce2f3b1`` lists the two with it. Nothing
in the design changed.

R11 then ran ``signoff run signoff/bream_ftc_eco1.toml --release -j 14`` in the same folder at
``ce2f3b1``, on R10's build and with the figures that R10 recorded: **SIGNOFF PASS**, 30 checks
passed and nothing open (``r11_signoff_report.txt``). The lock was not compared in either run
(``N/A``), because the clone had no lock folder beside it. A whole ``make signoff`` at
``ce2f3b1`` was not run again, so R10's build with R11's judgement stands for it.

Release 1.1 against release 1.0
-------------------------------

=================================  ============================  ============================
Figure                             Release 1.0 (R10)             Release 1.1 (R10, R11)
=================================  ============================  ============================
Setup, func, shift, capture (SS)   +67.8, +452.6, +67.8 ps       +67.6, +452.6, +67.6 ps
Hold, every mode (FF)              +12.1 ps                      +11.8 ps
Hold, every mode (SS)              +41.8 ps                      +42.3 ps
Insertion, func (core, tap, cfg)   272.2, 231.1, 235.1 ps        273.0, 231.2, 237.0 ps
Skew (core, tap, cfg), SS          26.9, 16.6, 7.5 ps            27.7, 16.6, 9.3 ps
Skew, clk_core with clk_cfg        44.6 ps                       45.2 ps
Registers, placed cells            10,493, 51,469                10,512, 51,752
Utilization                        53.3%                         53.5%
Routed wire length                 371,010 um                    379,503 um
SLVT share                         4.17%                         4.22%
Power at the workload (TT)         100.69 mW                     100.74 mW
Static drop, worst rail            1.35%                         1.35%
DRC (48 windows)                   0                             0
Mutants, all and control           29/30, 20/20                  28/30, 20/20
Coverage, lines and branches       100%, 100%                    100%, 100%
Faults                             6 of 6                        7 of 7
=================================  ============================  ============================

Release 1.1's mutant draw leaves two survivors: 10, the scan output gate's input that the RTL
ties low, and 25, tap B's request held low in one term, for which ``make mutant-trial`` found no
difference within the specification's reset lengths (``doc/test_plan.rst``). Release 1.0's draw
in R10 left only the first. The views check passed on release 1.1's views, and the project's
checks passed on both layouts: scan shift through all 16 chains (665, 656 and 655 flops in
release 1.1), scan enable windows with 117.0 ps at SS and 72.6 ps at FF, the four-state check on
the patched RTL, and the outline.
