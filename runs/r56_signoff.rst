R56 to R60: the whole sign-off with the gated tap ready
=======================================================

R51 judged all five layouts with the tap ready gated by the tap reset, and the grade and release
1.4 were mended and judged alone after it (R53, R55). These runs make the whole ``make signoff``
at one commit that the block is signed off by.

R56 and R57: the tap reset bench and a layout that R51 never judged
-------------------------------------------------------------------

R56 was ``make signoff`` on a clean checkout of ``5990165``. We stopped it early in its build to take a stronger tap reset bench into the run (``25e31aa``). Under a beat on every
edge of both taps, tap B's FIFO stayed full, because the merge serves tap B only while tap A has
no head, so tap B met the third edge after the fall with room in only 6 of 24 resets. The bench
now lets both FIFOs drain with light traffic ahead of every other reset and offers a beat on
every edge from 2 to 16 edges ahead of the fall. Each tap must take a beat on the second edge in
at least three resets in four. With the ready ungated, both taps now take a beat on the third
edge in 24 of 24 resets::

    TAP RESET tap A: 837 beats taken, 88 before the first reset, 24 on edge 1, 24 on edge 2, 24 on edge 3 or later with tap_rst_n low, 677 after a rise
    TAP RESET tap B: 835 beats taken, 85 before the first reset, 24 on edge 1, 24 on edge 2, 24 on edge 3 or later with tap_rst_n low, 678 after a rise

With a beat on every edge throughout (``+sparse_percent=100``), the new count fails, as
``tap-reset-bench-case`` requires::

    FAIL at 3512.124 ns: tap B took a beat on edge 2 in 2 of 24 resets, at least three in four needed

On the gated ready the bench passes with seeds 2 to 4 at 1.176 and 1.000 ns, and with seed 1 on
every copy of the sources, both taps taking a beat on edge 2 in 24 of 24 resets. CI passed at ``25e31aa`` in 22.9 min.

R57 was ``make signoff`` on a clean checkout of ``25e31aa``. Its build (about 24 min) gave final DEFs
of releases 1.0 and 1.1 equal to R51's byte for byte, but release 1.3's differed. Its flow takes
the grade's power grid script, so the grade's denser M5 straps (``c8c5fa0``) gave release 1.3 a
new layout that R51 never judged, and ``runs/signoff.csv`` still held R51's figures for it. The
``record`` check would have failed it on setup and hold slack, which move by far more than 2%.
We stopped R57 at its first sign-off run.

R58: release 1.3's figures recorded
-----------------------------------

R58 is ``signoff run signoff/bream_ftc_holes3.toml -j 8 --record`` on R57's build (30 min),
then release 1.3's project checks on the same build::

    SIGNOFF PASS bream_ftc_holes3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every project check of release 1.3 passed. ``5fac4cb`` commits the new rows of
``runs/signoff.csv``:

==================  ============  ============
Figure              R51           R58
==================  ============  ============
Setup at SS         +42.2 ps      +41.5 ps
Hold at FF          +10.7 ps      +13.5 ps
Power at TT         116.72 mW     116.21 mW
Cell area           8,528.6 um2   8,497.9 um2
Wire length         466,348 um    464,765 um
Static drop         0.80%, 0.89%  0.62%, 0.65%
==================  ============  ============

R59: make signoff on a clean checkout of 5fac4cb
-------------------------------------------------

R59 is ``make signoff`` with the makefile's defaults (four threads for the layouts, eight jobs for
the sign-off runs) on a clean checkout of ``5fac4cb`` with an empty build folder. The build took
22 min and the judging 160 min (22:21 to 01:23), with R60 beside it. Every final DEF and chain
definition equals R57's byte for byte. The ``record`` check compared each configuration's figures
with ``runs/signoff.csv`` and passed. Summary (project checks joined on one line per
configuration)::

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

The sign-off figures, times in ps, setup at SS and hold at FF:

==================  ========  ======  ==========  =================  ======  =================
Configuration       Setup     Hold    Power (mW)  Mutants, control   Faults  Static drop
==================  ========  ======  ==========  =================  ======  =================
bream_ftc           +65.5     +13.0   100.91      28/30, 20/20       6/6     1.35%, 1.22%
bream_ftc_eco1      +65.5     +9.1    100.96      28/30, 20/20       7/7     1.35%, 1.22%
bream_ftc_1g        +45.6     +13.4   116.82      28/30, 20/20       11/11   0.60%, 0.72%
bream_ftc_holes3    +41.5     +13.5   116.21      28/30, 20/20       13/13   0.62%, 0.65%
bream_ftc_lp        +74.9     +15.6   76.54       26/30, 19/20       18/18   0.98%, 0.89%
==================  ========  ======  ==========  =================  ======  =================

Releases 1.0 and 1.1 give R51's figures, the grade R53's and release 1.4 R55's. Release 1.3 gives
R58's, but for its mutants. The draw follows the build folder's path, so R59 drew a set for
release 1.3 that differs from R58's. Its last slot holds tap B's request mutant (``request
stuck at 0 in 'request || !finished'``), which survives, as it did in R07. R58's draw had a
caught mutant there, so the figure is 28 of 30 against R58's 29 of 30, above the bar of 85%.
``make mutant-trial`` on R59's checkout, with the gated tap ready, again gives the original port
trace in all 6,204 episodes within the specification's reset lengths, while tap resets below
the minimum length change it in 25 episodes::

    mutant trial: 6204 episodes of the mutant within the specification, 0 differ
    mutant trial: controls below the minimum lengths, 25 tap and 0 core episodes differ
    PASS mutant trial: the mutant gives the original trace in all 6204 episodes

From R59's build, ``make grade-drop-map``, ``holes3-drop-map`` and ``lp-drop-map`` drew the
drop maps in ``runs/``, and ``make worst-paths`` and its grade, derivative and release 1.4
targets wrote ``runs/r59_worst_paths.rst``, ``r59_grade_worst_paths.rst``,
``r59_holes3_worst_paths.rst`` and ``r59_lp_worst_paths.rst``. ``make holes3-routed-picture`` on
R57's build, which has the same DEF, drew ``runs/holes3_routed.png``.

Release 1.3's global route with the denser M5 straps hands 203 tracks on 202 edges over the
adjusted capacity to detailed routing, all on edges with free tracks, against 191 on 191 before
the change (R51). Its first pass left 424 tracks on 409 edges, against 273 on 267. Detailed
routing clears them, with no router or DRC violation.

R60: figures for the integration notes
--------------------------------------

R60 is the project's scripts and sign-off's ``power`` and ``ir`` checks (``--only``, each with
its own output folder) on R57's layouts, which equal R59's byte for byte, run beside R59 to
renew the figures of ``doc/integration.rst``: the clock reports of the grade and release 1.4 at
SS and FF, the grade's event port check, the power script of releases 1.1 and 1.4 at the
workload and at ``test=random,seed=1``, and the drop maps with their strap currents.
Where R60 and R59 overlap, the figures are the same: power 116.82 and 76.54 mW, and the drop
of both rails, for the grade and release 1.4. R60's power script gives 76.60 mW for release 1.4
and 99.74 mW for release 1.1 at ``test=random,seed=1`` against R38's 99.57 mW on the first
hand-off. R60 kept to four threads beside R59 but for a few minutes, when two of sign-off's drop
processes overlapped the clock reports and took five.
