R04 Static drop at the register files
=====================================

The second full sign-off run, commit ``1a49e4b`` (``make signoff``, 16 min), passed 27 checks and
failed only ``ir``:

::

    fail drop/VDD: 5.4587 % (at most 2), 38.2 mV at u_scoreboard.g_ram[4].u_ram.u_macro
    fail drop/VSS: 4.7536 % (at most 2), 33.3 mV at u_scoreboard.g_ram[4].u_ram.u_macro

The standard cells saw at most 3.4 mV. The drop was all in the path into the register files:
each one reads 4.6 mW from its Liberty view in the workload, and the sign-off command adds the
specification's 2.0 mW on top, so each SRAM draws about 6.6 mW (80 mW for the twelve). That
current reached the macro's M5 straps only through the thin M6 straps around it, since the core
grid's M5 straps, which carry the stacks down from M8, stop at the macro keep-out.

The fix adds via stacks from each register file's own M5 straps straight up to the M8 straps
that pass over it (``flow/pdn.tcl``). A sign-off run of ``grid,power,ir,drc`` on that layout:

=========  ==========  ==========
Rail       Before      After
=========  ==========  ==========
VDD        5.46%       1.47%
VSS        4.75%       1.30%
DRC        clean       clean
=========  ==========  ==========

The drop stays within the limit with each SRAM at 6.6 mW, over three times the specification's
estimate, so the figure is conservative. It rests on the abstract register file views and is
an estimate.
