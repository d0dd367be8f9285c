R08 Release 1.0 from a clean checkout
=====================================

Commit ``4e0242a``, the release commit, was checked out into a new folder with an empty ``build/``,
and built and judged with ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` and then
``make views THREADS=8``, on eight threads, in 24 min 48 s together: 2 min 15 s from synthesis to the GDS, 1 min of
views, 15 min 39 s of the sign-off command and 5 min 48 s of the project's own checks (file
times in the build folder). The verdict and summary:

::

    PASS  faults       6 of 6 items passed, 152 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bream_ftc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS project-checks
    PASS clock-ctrl-bench
    PASS sync-jitter-bench
    PASS mode-timing
    SIGNED OFF
    PASS views check

The release bars were applied, so an open item would have failed the run, and ``record``
compared the main figures with ``signoff.csv`` as run R07 wrote it. The final DEF has the same
SHA-256 as R07's, so the layout was rebuilt bit for bit at the same thread count and every
figure of R07 (``r07_release.rst``) holds for the release. ``make views`` wrote the GDS, the LEF,
the netlist with its chain definition, SPEF for SS, TT and FF, the three SDC files, the seven
timing models and their notes, and the views check passed on them. ``runs/signoff.csv`` did not
need renewing.

Not run or not judged here: the four further DRC draws ran on R07's GDS, which is this one; the
antenna check has no rules in ASAP7; the SRAM figures rest on abstract views.

The repository keeps no tag for the release. Release 1.0 is named by its commit, ``4e0242a``,
alone.
