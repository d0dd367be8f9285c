R15: testbench and project checks at both core periods
======================================================

Run R15 is a clean checkout of commit ``0ed096f`` beside the lock folder, with an empty build
folder. It ran ``make bench``, ``make eco1-bench`` and ``make grade-bench`` (lock, design,
bench, coverage and mutants for ``bream_ftc``, ``bream_ftc_eco1`` and ``bream_ftc_1g``), then
every project check with a built-in period at 1.176 ns and, through its ``grade-*`` target, at
1.0 ns on the grade's copy, and last ``signoff run signoff/bream_ftc_1g.toml --only faults``.
Nothing was synthesized or placed at the grade's period.

Why the bench changed
---------------------

A trial of release 1.1's patched bench at a 1.0 ns core period passed 17 of 18 items.
``test=reset_core`` failed twice::

    event port sent 235 events in 256 cycles of back-to-back errors, expected at least 240
    reset_core: tap 1 lost 32 beats of 1528 to 1594 in one reset, at most 28 allowed

The first is a premise of the bench (GR-04). Both taps had gaps in half of their ``clk_tap``
cycles, 0.89 beat per core cycle at 1.0 GHz, so the merge ran dry. The window now runs with a
beat on both taps in every ``clk_tap`` cycle.

The second came from the bench's accounting (GR-05). A probe printed every reset window with the
beats charged to it. Tap B waits while tap A's descriptor errors go first, and it sent no event
between five core resets of the edge sweep (7.1 to 7.9 us), whose windows all began at beat
1528. Of the 46 beats of tap B lost between 1528 and 1594, the old check charged 14 to an
earlier window and 32 to the first of the five, and none to the four others. The bench now
charges each lost beat to one reset that held it, the window that ends first with room left.
With that charge, the least limit per core reset that explains every loss is 6 beats in
``test=reset_core`` at both periods, against the specification's 28. The design drops no more at
1.0 GHz than at 850 MHz.

Results
-------

==========================  ===================  ===================  ===================
Check                       ``bream_ftc``        ``bream_ftc_eco1``   ``bream_ftc_1g``
==========================  ===================  ===================  ===================
clk_core period             1.176 ns             1.176 ns             1.000 ns
bench                       18 of 18             18 of 18             18 of 18
coverage, lines, branches   100%, 713, 298       100%, 730, 310       100%, 730, 310
mutants, all                28 of 30             28 of 30             29 of 30
mutants, control            20 of 20             20 of 20             20 of 20
survivors                   9, 26                10, 29               10
==========================  ===================  ===================  ===================

The survivors are the scan output gate's input, which the RTL ties low (9, 10), and tap B's
request mutant (26, 29), which ``make mutant-trial`` finds not observable within the
specification's reset lengths. Excerpt of the grade's report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed
    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    reset_core: 333 beats lost inside 112 reset windows, explained with at most 6 for each core reset
    event port: 256 events in 256 cycles

==================================  ====================================  ====================================
Project check                       1.176 ns (releases)                   1.0 ns (grade's copy)
==================================  ====================================  ====================================
clock controllers, both simulators  10 captures, each 2 pulses, pass      10 captures, each 2 pulses, pass
resets from random starts           76 of 76 runs                         76 of 76 runs
late synchronizer bits              36 of 36 runs, 49,209 bits taken old  36 of 36 runs, 56,981 bits taken old
mutant trial                        6,204 episodes, none differ;          6,204 episodes, none differ;
                                    one-cycle tap reset: 24 of 33 differ  one-cycle tap reset: 22 of 33 differ
four-state check                    pass                                  pass
==================================  ====================================  ====================================

The grade's faults check passed 9 of its 10 items: the six mask faults by the bench,
``core_reset_empties_fifo`` by ``test=reset_core``, ``three_capture_pulses`` by the clock
controller bench at 1.0 ns (``controller: 3 pulses``) and ``binary_pointers`` by the late
synchronizer bench at 1.0 ns. ``flop_off_chain`` could not run, because the grade has no layout
yet (``check-def-exists`` fails without the fault).

Not run here: scan shift at 1.0 ns, which was run on release 1.0's and 1.1's layouts in the
working tree (856 and 857 cycles, all 16 chains pass at both periods), and scan enable timing,
which needs the grade's layout. CI (``.ci/run`` with an empty HOME on a clean checkout of
``0ed096f``) passed in 17.3 minutes.
