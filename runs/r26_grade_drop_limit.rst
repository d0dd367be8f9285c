R26 The 1.0 GHz grade's static drop at the corrected limit
==========================================================

The specification's drop limit of the grade fell from 1.2% to 1.0% per rail (review row DV-01),
after R22 had judged the grade at 1.2%. We ran the sign-off command's ``ir`` check alone at
``07b7750`` on the grade's final layout in ``build/grade/flow``, whose ``final.def`` is the same
file as R22's (equal MD5)::

    signoff run signoff/bream_ftc_1g.toml -j 4 --only ir --out build/signoff/grade_ir

It passed in 436 s:

====  ==============================================================  =====
Rail  Worst drop                                                      Limit
====  ==============================================================  =====
VDD   0.939%, 6.57 mV at ``sram_clock_buffer_9`` (144.7, 62.9 um)     1.0%
VSS   0.896%, 6.27 mV at a ``clk_core`` tree buffer (82.0, 28.6 um)   1.0%
====  ==============================================================  =====

The figures equal R22's, since layout and check are the same. The other checks of a whole
sign-off run were not repeated.
