R01 First synthesis and the choice of HOLES
===========================================

We synthesized the full RTL flat at the slow corner (SS, 0.63 V, 100 C) against the
functional constraints, first at ``HOLES = 2`` and then at 1 and 3 for comparison. Commit
``fbbc599``, RTL as committed there.

======  =====  ======  ======================  =========  ======
HOLES   SRAMs  Cells   Area, macros included   Registers  Slack
======  =====  ======  ======================  =========  ======
1       10     39,831  8,444                   9,969      +17 ps
2       12     44,988  9,582                   10,493     -1 ps
3       14     50,327  10,825                  11,017     -13 ps
======  =====  ======  ======================  =========  ======

The slack is the synthesis tool's own estimate with ideal clocks. Cells by unit at ``HOLES = 2``
come from a second run that keeps the units apart, so its total (47,510) is 5.6% above the flat
run:

==============  ======  =========  =====  ====================
Unit            Cells   Registers  SRAMs  Plan estimate
==============  ======  =========  =====  ====================
ingress A       6,400   1,789      2      9,000 for both
ingress B       6,378   1,789      2
merge           2,776   381        0      2,500
scoreboard      18,217  2,931      8      19,000
formatter       8,070   2,190      0      5,000
stats           4,913   1,330      0      6,000 with regs
regs            687     67         0
clocking        46      16         0      1,000
==============  ======  =========  =====  ====================

The formatter is 60% over its estimate, because its 16 x 128-bit flop FIFO takes two writes a
cycle. The ingress units are over for the 64 x 15 type array and the four-entry head buffer.

Decision
--------

The specification counts cells as placed. At ``HOLES = 2`` the placed design holds about 52,400
standard cells besides its 969 taps (run R02). ``HOLES = 3`` adds 5,300 cells in synthesis and
two SRAMs, which comes to about 58,000 as placed. ``HOLES = 2`` is therefore nearest to 50,000 and stays, with 12
SRAMs.
