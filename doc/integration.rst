Bream-FTC integration notes
===========================

Bream-FTC is one flat hard block, ``bream_ftc``, in ASAP7. The analyzer ASIC
carries four copies, one per tapped link. Each sits in the channel between
the capture front end, on its south edge, and the trace memory controller,
on its north edge. The outline is frozen at 334.80 x 66.96 um. Pin edges and the power grid are given in the specification under
Floorplan.

Placement and power
-------------------

* The block routes its signals on M1 to M7 and its power grid on M8 and M9,
  so the top should route no signals over it.
* The supply pins are the M9 straps (``VDD`` and ``VSS``).
* Static IR drop inside the block is held to 2% of 0.7 V from its M9 pins.
  The top's own drop to those pins adds to it and must be budgeted at the
  top.

Front end
---------

* The classifier must give the two directions of one TCP connection the same
  connection index ``c`` (flow index bits 6:0) and opposite direction bits
  ``d`` (bit 7). The block correlates only flows paired this way.
* Timestamps are plain 48-bit counts. Their unit is the front end's, and the
  block never converts it, so RTT events are in the same counts. Both taps
  must use one time base and stay within 2^47 counts of each other. RTT
  samples keep the low 32 bits, so a round trip must be shorter than 2^32
  counts to be measured.
* An idle tap must carry heartbeats. The interval must be at most 48
  ``clk_core`` cycles (about 56 ns) for full rate, and at most
  ``WAIT_LIMIT / 2 - 12`` cycles to keep the order, both converted to
  timestamp counts. A longer interval is not an error, but the busy tap then
  sees its ready fall, and past the second bound a head may be released with
  an ordering error.
* ``tap_*_ready`` comes from a register and can fall while ``valid`` is high.
  The front end must hold its beats while ready is low. This happens at line
  rate when most packets carry SACK blocks, since each SACK block is an
  operation of its own.

Clocks and resets
-----------------

==========  ============================================================
Clock       Requirement at the block's pins
==========  ============================================================
clk_core    850 MHz from the Fibre Channel reference PLL
clk_cfg     ``clk_core`` / 2 from the same PLL, rising edges aligned with
            ``clk_core``, because paths between the two are timed
clk_tap     781.25 MHz from the front end, asynchronous to the others
scan_clk    100 MHz from the tester, tied low in the system
==========  ============================================================

Each reset port is active low and may change at any time, since it is
synchronized inside. The domain's outputs are low from the third edge of its
clock after the fall. It must
stay low for at least eight cycles of its own clock with that clock running.
The block is ready for traffic 140 ``clk_core`` cycles after ``core_rst_n``
rises, and the taps 12 ``clk_tap`` cycles after ``tap_rst_n`` rises. The
resets may be applied in any order. The specification, under Resets, gives
what each one clears.

Test
----

In the system ``test_mode`` and ``scan_en`` are tied low, ``scan_clk`` is tied
low and ``scan_in`` may be tied to either level. ``scan_out`` is then 0.

* Shift runs every flop on ``scan_clk`` through 16 chains (``scan_in[n]`` to
  ``scan_out[n]``).
* At-speed capture needs ``clk_core`` and ``clk_tap`` running. After
  ``scan_en`` falls, each clock controller passes exactly two pulses of its
  fast clock, and the ``clk_cfg`` domain captures on ``scan_clk``.
* The tester must change ``scan_en`` only while ``scan_clk`` is low.
* The flops of the two clock controllers are the only flops outside the
  chains.

Hand-off views
--------------

The Makefile builds every view from the routed database.

=========================  ====================================================
View                       Content
=========================  ====================================================
GDS                        the block's layout without the SRAM layouts, which
                           the kit does not have. The twelve macro instances
                           are references to ``fakeregfile_64x64`` and
                           ``fakeregfile_128x64``.
LEF                        outline, pins and obstructions
Liberty                    one view per corner (SS and FF)
netlist                    scan-inserted, with its chain definition
SPEF                       one per corner, from the routed database
SDC                        one per mode (``func``, ``shift``, ``capture``)
=========================  ====================================================

Estimates
---------

The kit's SRAM views are abstract. Their Liberty is typical only, and we
take a 10% derate on the read delay. The macro's 50 ps setup and hold are
applied at every corner. Each SRAM is taken at 2.0 mW in the IR-drop analysis. Timing, power
and IR figures that involve the SRAMs are therefore estimates, and must be
checked again when real macros replace them.

Port timing
-----------

The block is closed against these external delays, relative to each clock at
its pin, with a ``BUFx2_ASAP7_75t_R`` driving every input and 5 fF on every
output.

============================  =====  ========  =========  =======================
Ports                         Edge   Clock     Direction  Delay (ps)
============================  =====  ========  =========  =======================
tap data, type and valid      south  clk_tap   in         60 minimum, 510 maximum
``tap_*_ready``               south  clk_tap   out        575
``evt_data``, ``evt_valid``   north  clk_core  out        530
``evt_ready``                 north  clk_core  in         470
AXI4-Lite inputs              north  clk_cfg   in         1175
AXI4-Lite outputs             north  clk_cfg   out        1175
============================  =====  ========  =========  =======================

The clock trees inside the block add up to 350 ps of insertion, which counts
against the outputs. The specification derives the internal budgets under
"Sizes, budgets and margins".
