R06 Global route overflow at the SRAM row
=========================================

Run R05 handed detailed routing a global route that was over its adjusted capacity by 977 tracks
on 882 gcell edges, after 1,200 tracks at the first route of the stage. The overflow came from the
first route and not from the repairs after it, and it was nearly all horizontal (922 tracks on
M6, 204 on M4, 67 on M2). ``r06_congestion.txt`` holds the router's layer table and a few entries
of the congestion report for R05's settings and for this run.

Cause
-----

Over the SRAM row only M6 carries horizontal wires, because the register files block M1 to M4
and M5 and M7 run north and south. We binned the congestion report of the first route with
R05's settings (``build/flow_gr0``, the same result as R05):

===========================================  ==============
Region                                       Tracks over
===========================================  ==============
over g_ram[0], the west end of the row       532
over the other macros and in the channels    253
below the row                                389
elsewhere                                    26
===========================================  ==============

Two things put those wires at row height.

* The floorplan paired the register files by index, (0,1), (2,3), (4,5) and (6,7). An entry is
  written in either direction, so g_ram[i] and g_ram[i+2] take their write data from the same
  registers (both directions of one record half), as do g_ram[4+k] and g_ram[6+k] for the hole
  slots. A register file shares 101 to 130 write registers with that partner and 2 with any
  other. Every bit of the 512-bit entry, with its S2, S3 and history registers and the direction
  swap, thus served two channels, and those wires crossed g_ram[2] and g_ram[6].
* The 10 um channels hold only part of a pair's slice logic at a placement density of 0.62, so
  the rest spread beside the row. At the west end 405 nets crossed g_ram[0] at row height, 111 of
  them into the flow read register (``u_stats.flow_data``), against about 350 M6 tracks over the
  macro. The router put its tightest area, (112.9, 60.4) to (115.1, 62.7) um, over g_ram[0] at
  108% of what detailed routing can use.

Below the row the overflow sat in the gcell columns of the grid's M5 straps. Their via stacks
down to the M2 rails leave a gcell edge there 13 to 22 horizontal tracks, where the rest of the
strip has about 26, and the scoreboard's entry and history registers fill that strip.

Fix
---

* ``flow/floorplan.tcl`` pairs each register file with the one that shares most of its write
  registers, found from the netlist. Pairs follow their first member, so the record pairs (0,2)
  and (1,3) lie west, nearest the flow read register, and the hole pairs (4,6) and (5,7), whose
  slots are all compared together, lie side by side. Each FIFO pair keeps 8 um from the row in x.
* ``flow/config.mk`` widens the pair channel to 13.888 um, which is 10 um plus nine steps of the
  macros' 0.432 um track phase. At 14.0 um detailed routing stopped with 1,382 corner spacing
  faults at the pins of the R0 macros. It also sets the placement density to 0.70 and has the
  placer make room for wires until its estimate is down to 0.9 of capacity.
* ``flow/tapcell.tcl`` keeps 10 um more free beside the outer side of the row's two end macros,
  where cells reach their channel only over the macro.
* ``flow/cts.tcl`` moves the cells between each clock port and its tree root, and the controller
  flops on the port, beside the port before the tree is built. The new placement had left both
  clock controllers 30 um east of the clock pins, which took the capture insertion of clk_core to
  380 ps (the target is 350 ps) and the capture setup of ``evt_data`` to +14 ps.

We tried and dropped a smaller M6 adjustment (0.20 and 0.22). The overflow fell only to 40 to 42
tracks, while the router's tightest area rose to 105 to 107% of what detailed routing can use.
The order with the record pairs in the middle of the row gave 3,736 tracks, because the hole
pairs then lie at the two ends, and a region that kept the flow read register below the row gave
597.

Results
-------

R06 ran in ``build/flow_gr_r06`` with the flow of commit ``a4a7a21``. The netlist was
synthesized again after R05, so we also ran R05's settings on the current netlist
(``build/flow_gr_r05b``). Times in ps at SS unless noted, four threads.

==============================================  ==============  ==============  ==============
Figure                                          R05 settings,   R05 settings,   R06
                                                R05 netlist     this netlist
==============================================  ==============  ==============  ==============
Overflow at the first global route (tracks)     1,200           734             69
Of which on M6, M4, M2                          922, 204, 67    614, 91, 21     64, 4, 1
Overflow handed to detailed routing             977             470             46
Same, placement seeds 2 and 3                   not run         707, 487        54, 72
Tightest area, share detailed routing can use   108%            104%            96%
Global route wire length (um)                   547,138         530,923         479,134
Detailed routing, violations in round 0         5,335           4,871           4,626
Rounds until no violation is left               6               6               6, then repair
Detailed routing time                           14.8 s          13.6 s          15.3 s
Router violations at the end                    0               0               0
Routed wire length (um)                         435,200         416,041         371,008
Setup, func                                     +48.1           +58.0           +67.8
Setup, capture (outputs)                        +48.1 (+88.8)   +58.0 (+49.1)   +67.8 (+86.3)
Hold at FF                                      +13.5           +10.7           +12.1
clk_core insertion, func and capture            254, 304        283, 332        272, 288
Hold buffers, tree and global route stages      1,473, 1,345    1,330, 1,083    1,342, 893
Cells without taps and fill                     52,432          51,974          51,469
Utilization, placed and final                   52.5%, 53.7%    52.4%, 53.5%    52.3%, 53.3%
==============================================  ==============  ==============  ==============

Setup and hold come from sign-off's ``slack`` check on the final layouts, insertion from our clock
report. On R06 the ``grid``, ``routing``, ``power``, ``ir``, ``electrical``, ``macros`` and
``placement`` checks of sign-off passed too (static drop 1.35% on VDD and 1.22% on VSS), as did
the floorplan check, the timing by mode and the clock report in both modes. The figures that touch
the register files rest on their typical-only views and are estimates.

What is still open
------------------

* The global route still has overflow. R06 hands detailed routing 46 tracks on 46 gcell edges,
  one track each, of which 22 lie below the row, 16 over the row and in its channels and 8
  elsewhere. No part of the die is above what detailed routing can use. Scratch grids with the M6
  or the M5 straps at twice the pitch still left 49 and 152 tracks, so the grid alone would not
  close it either.
* Detailed routing takes as many rounds as before. Of the 148 violations left after round 4, 105
  are M4 spacing markers at the pins of g_ram[7], whose pin edge at 226.31 um lies 24 nm past a
  gcell boundary. The router's final repair clears them.
* Not run: ``drc``, ``lvs``, ``antenna`` and the rest of sign-off, and the project checks other
  than the three above.
