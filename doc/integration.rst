Bream-FTC integration notes
===========================

Bream-FTC is one flat hard block, ``bream_ftc``, in ASAP7. The analyzer ASIC
carries four copies, one per tapped link. Each sits in the channel between
the capture front end, on its south edge, and the trace memory controller,
on its north edge. The outline is frozen at 334.80 x 66.96 um. Pin edges and the power grid are given in the specification under
Floorplan.

.. |build| replace:: run R51 (commit ``eba9421``)

Layouts with the gated tap ready
--------------------------------

Each tap's ready output is gated by the tap domain's reset in every release, so each layout was
made again from synthesis, release 1.1's as the ECO on release 1.0's new layout. The 1.0 GHz grade
(release 1.2) and the derivative with three holes (release 1.3), which takes the grade's power grid
script, also have their core M5 straps at 2.7 um instead of 5.4 um. Release 1.4 buffers its input
ports again after global placement. For the top:

* Ports, pins, pin order, outline, register file places and supply straps on M8 and M9 are
  unchanged, so each LEF is the same and each block drops into the same place.
* The GDS, the scan-inserted netlist, the chain definition, the SPEF and every timing model are
  renewed. ``tap_a_ready`` and ``tap_b_ready`` now pass one gate after their register.
* In test mode the reset synchronizers are bypassed, so ``tap_rst_n`` reaches the tap ready
  outputs through logic. The path is bounded in capture and shift like the other reset paths.
* The chains have 655 or 656 flops in release 1.0, 655 to 657 in release 1.1, 656 or 657 in
  releases 1.2 and 1.4 and 689 or 690 in release 1.3 (R57). These are the lengths of the first
  hand-offs of releases 1.0 to 1.3, but the flops are stitched in a new order (chain 12 of release
  1.0 now starts at another flop), so the test program must read each release's new chain
  definition.

Runs behind the figures
~~~~~~~~~~~~~~~~~~~~~~~

The current layouts were built at commit ``25e31aa`` (R57) and again at ``5fac4cb`` (R59), with the
same final DEFs byte for byte. The figures below come from five runs, all on these layouts:

======  ===========================================================================  ==========
Run     What was run                                                                 Releases
======  ===========================================================================  ==========
R51     ``make signoff`` on a clean checkout of ``eba9421``. The final DEFs of        1.0, 1.1
        releases 1.0 and 1.1 are byte for byte those of R57, so its sign-off
        reports and project checks of these two are of the current layouts.
R57     ``make signoff`` on a clean checkout of ``25e31aa``, stopped after its       all five
        build, which made the five layouts and their hand-off views and ran the
        views check on each
R58     sign-off run of release 1.3 on R57's build (``SIGNOFF PASS``), with the      1.3
        release's project checks
R59     ``make signoff`` on a clean checkout of ``5fac4cb``: ``SIGNOFF PASS`` and     all five
        every project check in each configuration. Its timing, power and drop
        figures equal those of R51, R58 and R60 where they overlap, and it drew
        the drop maps in ``runs/``
R60     the project's scripts and sign-off's power and drop checks on the layouts    1.2, 1.4
        of commit ``25e31aa``
======  ===========================================================================  ==========

Figures below name the run that made them. The hand-off views are written from the current
layouts, and every measured figure in these notes is renewed from the runs above but two items,
which are still of earlier runs and say so where they are used:

* The top grid's share of the drop, 0.65% on ``VDD`` and 0.78% on ``VSS`` at 143.8 mA a rail
  (R14). It is a figure of the top's grid, which did not change, and the shares of the other
  releases are scaled from it by their renewed currents.
* Release 1.4's power from its placed netlist (R47) is of the first hand-off's layout. The
  placed-netlist power run was not made again.

Changes from release 1.0 to 1.1
-------------------------------

Release 1.1 adds the ``EVENT_MASK`` register and ``STATUS.EVENTS_WAITING`` (``doc/interface.rst``)
as an ECO on release 1.0's routed layout. For the top:

* No port, pin, pin layer, outline, obstruction or supply strap changes, so the LEF is the same
  and the block drops into the same place.
* The GDS, the scan-inserted netlist, the SPEF and every timing model are renewed. The netlist
  has 285 more cells, 19 of them flops, and the worst slacks inside the block differ from release
  1.0's by a few picoseconds at most (setup at SS +65.5 against +65.5 ps, hold at FF +9.1 against
  +13.0 ps, R51).
* The chain definition is renewed. The nine mask bits join chain 0's ``clk_cfg`` segment
  (69 to 78 flops), ten new ``clk_core`` flops join chains 3 to 12, one each, and 19 of release
  1.0's ``clk_core`` flops change chain so that the lengths stay balanced: chains 0 to 8 have 657
  flops, chains 9 to 12 have 656 and chains 13 to 15 have 655, so a pattern takes 657 shift
  cycles instead of 656 (R57's chain definitions). The test program must read the new file.
* Power at the workload and the static drop are renewed with the views. R51 gives 101.0 mW and
  the same drop as release 1.0 (1.35% on ``VDD`` and 1.22% on ``VSS``).

The rest of these notes gives release 1.0's figures from |build| where a figure is named, and
the hand-off views from ``make views`` are release 1.1's.

Placement and orientation
-------------------------

The block's LEF obstructs M1 to M9 over the whole outline. Signals route on
M1 to M7 inside it and the power grid takes M8 and M9, so the top routes
nothing over the block. The pins on the long edges are on M5 and those on the
west edge on M4. Both layers have a 0.048 um track pitch at an offset of
0.012 um in the ASAP7 platform. The outline is 6,975 M5 pitches wide and
1,395 M4 pitches high, so a mirror moves every pin by half a pitch against
the origin, and each orientation has its own origin grid.

===========  ===========================================  ==================================
Orientation  Edges                                        Origin, lower left (um)
===========  ===========================================  ==================================
R0           taps and clocks south, AXI and events        x = 0.048 i, y = 2.16 j
             north, test pins west
MY           as R0, with the test pins east               x = 0.024 + 0.048 i, y = 2.16 j
MX           taps and clocks north, AXI and events        x = 0.048 i, y = 1.08 + 2.16 j
             south, test pins west
R180         as MX, with the test pins east               x = 0.024 + 0.048 i,
                                                          y = 1.08 + 2.16 j
===========  ===========================================  ==================================

The y grid keeps the M4 pins on track and the top's 0.27 um rows in step
beside the block. The block must not be turned by 90 or 270 degrees, because
its M5 and M4 pins, its M8 and M9 straps and its rows would then all run
across their layers' directions.

The supply pins are the M9 straps, 1.6 um wide, running north to south over
the core and ending 2.15 um inside the north and south edges. They come in
pairs at a 21.6 um pitch, each a ``VSS`` strap with a ``VDD`` strap 2.6 um to
its east, and one more ``VSS`` strap closes the east end. Their west edges,
counted from the origin, are:

===============  ==========================  ==========================
Orientation      ``VSS`` (k = 0 to 15)       ``VDD`` (k = 0 to 14)
===============  ==========================  ==========================
R0, MX           6.76 + 21.6 k um            9.36 + 21.6 k um
MY, R180         2.44 + 21.6 k um            21.44 + 21.6 k um
===============  ==========================  ==========================

M9 is obstructed around the straps, so the top joins them from above (through
V9 from its own grid on the Pad layer, or from bumps), lined up with the
straps of each copy's orientation.

Power and supply current
------------------------

The sign-off power check ran the testbench's sustained workload
(``test=workload``, 5,163 ns with every clock at its functional period) on
the final netlist of |build|, with extracted parasitics, at the typical
corner (0.7 V, 25 C). All 221,637 pins were annotated, and glitches are not
counted. Other corners were not run.

=======================================  ==========  ==========================
Part                                     Power (mW)  Note
=======================================  ==========  ==========================
clock network                            4.6
sequential cells                         11.4
combinational cells                      4.9
SRAMs, from their abstract Liberty       55.9        4.5 to 4.7 mW each
SRAMs, the specification's estimate      24.0        2.0 mW each, added
total                                    100.9       144.2 mA on each rail
=======================================  ==========  ==========================

The block has one supply, so ``VDD`` and ``VSS`` each carry 144.2 mA. The
sign-off configuration adds the specification's 2.0 mW to each SRAM's own
Liberty power, so 79.9 mW rest on the abstract views and are an estimate.

The current per pin group comes from the static drop analysis of the same
run, which holds every M9 strap at the ideal supply, and is the sum over the
V8 vias under each strap (``scripts/drop_map.py`` on R51's sign-off run). A
group is one ``VSS`` strap and the ``VDD`` strap east of it, with positions as
placed in R0.

=====  ==============  ==============  ===========  ===========
Group  ``VSS`` x (um)  ``VDD`` x (um)  ``VSS`` mA   ``VDD`` mA
=====  ==============  ==============  ===========  ===========
0      6.76            9.36            0.3          0.4
1      28.36           30.96           1.7          1.9
2      49.96           52.56           5.2          6.2
3      71.56           74.16           11.6         11.6
4      93.16           95.76           13.4         13.4
5      114.76          117.36          12.3         12.6
6      136.36          138.96          15.8         15.2
7      157.96          160.56          14.9         15.7
8      179.56          182.16          12.5         11.9
9      201.16          203.76          15.8         15.9
10     222.76          225.36          11.6         11.9
11     244.36          246.96          12.6         11.8
12     265.96          268.56          11.3         11.1
13     287.56          290.16          3.3          2.7
14     309.16          311.76          1.7          1.8
15     330.76          none            0.4          none
total                                  144.2        144.2
=====  ==============  ==============  ===========  ===========

Groups 3 to 12, over the FIFO pairs and the SRAM row, carry 91% of the
current on each rail. No strap carries more than 15.9 mA.

Static drop
~~~~~~~~~~~

The specification's limit of 2% of 0.7 V (14 mV) holds from the supply to
every cell. The drops of the block and of the top add, so the block's
measured drop, from ideal M9 pins, is its share, and the top's grid must hold
every strap of every copy within the rest at the currents above.

=====  ====================  ================  =========================
Rail   Block (|build|)       Limit             Left for the top's grid
=====  ====================  ================  =========================
VDD    9.5 mV (1.35%)        14 mV (2%)        4.5 mV (0.65%)
VSS    8.5 mV (1.22%)        14 mV (2%)        5.5 mV (0.78%)
=====  ====================  ================  =========================

The worst ``VDD`` drop and the worst ``VSS`` drop are both at the FIFO SRAM
of tap A that holds data bits 127:64 (65.7, 16.1 um). Both rest on the SRAM
power estimate above.

Front end
---------

* The classifier must give the two directions of one TCP connection the same
  connection index ``c`` (flow index bits 6:0) and opposite direction bits
  ``d`` (bit 7). The block correlates only flows paired this way.
* Timestamps are plain 48-bit counts. Their unit is the front end's, and the
  block never converts it, so RTT events are in the same counts. Both taps
  must use one time base and stay less than 2^47 counts apart. RTT samples
  keep the low 32 bits, so a round trip must be shorter than 2^32 counts to
  be measured.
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
synchronized inside on both edges. The interface gives under Taps, Events
and AXI4-Lite the edge after the fall from which each port transfers nothing.
A reset port must stay low for at least eight cycles of its own clock with
that clock running. The block is ready for traffic 140 ``clk_core`` cycles
after ``core_rst_n`` rises, and the taps 12 ``clk_tap`` cycles after
``tap_rst_n`` rises. The resets may be applied in any order. The
specification, under Resets, gives what each one clears.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The top balances its trees against the insertion below. Each figure is the
late arrival of the rising edge at a tree's sinks, counted from the block's
clock pin, with the extracted parasitics of |build| and without the
on-chip variation derate. The project's clock report (``make clock-report``)
gave them at SS, and ``make clock-report-fast`` at FF with the kit's FF
Liberty files and the SRAMs' typical views. The kit's extraction
rules have one corner, so both corners use one set of parasitics. The trees
reach 8,141 sinks on ``clk_core`` (20 of them SRAM clock pins), 2,298 on
``clk_tap`` (4 SRAM clock pins) and 70 on ``clk_cfg``. In capture,
``scan_clk`` reaches the ``clk_cfg`` tree.

==========================  =======  ========================  =====  ========================  =====
Clock                       Mode     SS min, mean, max (ps)    Skew   FF min, mean, max (ps)    Skew
==========================  =======  ========================  =====  ========================  =====
``clk_core``                func     270.7, 290.5, 298.0       27.3   156.9, 177.9, 184.4       27.5
``clk_tap``                 func     260.1, 276.2, 280.7       20.6   155.5, 170.4, 174.6       19.2
``clk_cfg``                 func     249.7, 255.5, 256.5       6.8    157.2, 161.2, 162.0       4.8
``clk_core``, ``clk_cfg``   func     249.7, 290.2, 298.0       48.3   156.9, 177.8, 184.4       27.5
``clk_core``                capture  266.8, 286.6, 294.2       27.3   148.6, 169.6, 176.1       27.5
``clk_tap``                 capture  310.7, 326.8, 331.3       20.6   178.2, 193.1, 197.4       19.2
``scan_clk``                capture  302.6, 308.3, 309.3       6.8    185.2, 189.2, 190.0       4.8
==========================  =======  ========================  =====  ========================  =====

The five flops of each clock controller take the clock before its tree
(279.0 ps on ``clk_core`` and 221.0 ps on ``clk_tap`` at SS) and are left out
above. Where the top's tree takes each clock pin as a sink with the mean
insertion as its pin latency, the block's sinks line up with the top's own
registers. The port delays under Port timing stay relative to the clock at
the pin, so the top then counts that insertion into its paths to the ports.
``clk_cfg`` must reach its pin edge-aligned with ``clk_core``. Any skew
between the two pins adds to the 48.3 ps between the trees (SS), against the
specification's 80 ps.

Test
----

In the system ``test_mode`` and ``scan_en`` are tied low, ``scan_clk`` is tied
low and ``scan_in`` may be tied to either level. ``scan_out`` is then 0.

* Shift runs every flop on ``scan_clk`` through 16 chains (``scan_in[n]`` to
  ``scan_out[n]``).
* At-speed capture needs ``clk_core`` and ``clk_tap`` running. After
  ``scan_en`` falls, each clock controller passes exactly two pulses of its
  fast clock, and the ``clk_cfg`` domain captures on ``scan_clk``.
* The tester changes ``scan_en`` at a falling edge of ``scan_clk``, as the
  test protocol below gives.
* The flops of the two clock controllers are the only flops outside the
  chains.

Scan chains
-----------

The layout flow replaces every flop outside the clock controllers with the
kit's scan flop (``SDFH``) after the floorplan, and stitches the chains by
location after a first global placement. The flops of each clock tree are
walked in turn over the strip, and the sequence is cut into 16 chains whose
lengths differ by at most one. Where a chain passes from one tree to the next
it goes through a lockup latch. Release 1.0's layout has 16 chains of 655 or
656 flops (10,483 in all) with two lockup latches (R57, as in R51).

Chain definition
~~~~~~~~~~~~~~~~

The stitch writes ``bream_ftc.scan_chains`` into the layout flow's results
folder, and ``make views`` copies it unchanged into the hand-off views. It is
plain text with one item per line, and lists chains 0 to 15 in order.

==============================================  ==============================================
Line                                            Meaning
==============================================  ==============================================
``chain N scan_in[N] scan_out[N] length L``     starts chain ``N``, with its scan input and
                                                output ports and its ``L`` flops
``segment D K``                                 the next ``K`` flops hang on the clock tree of
                                                domain ``D`` (``clk_core``, ``clk_tap`` or
                                                ``clk_cfg``)
``flop I P``                                    the next flop in shift order, instance ``I``
                                                with polarity ``P`` (``inverting`` or
                                                ``noninverting``)
``latch I``                                     lockup latch ``I`` between two segments
``end G``                                       the scan output gate ``G`` that drives
                                                ``scan_out[N]``
==============================================  ==============================================

* Flops are listed from ``scan_in[N]`` to ``scan_out[N]``. Each flop's ``SI``
  is driven by the output of the flop before it, or by the lockup latch
  between them, and the last flop drives ``G``, an AND with ``test_mode``.
* The kit's scan flop has only the inverted output ``QN``, so every flop is
  ``inverting`` and a bit inverts once per flop. A bit driven on
  ``scan_in[N]`` before shift edge ``k`` is at ``scan_out[N]`` after edge
  ``k + L - 1``, inverted when ``L`` is odd.
* ``L`` is the sum of the chain's segment counts. Every segment after the
  first follows a lockup latch, and the segments on the two sides of a latch
  belong to different domains.
* A lockup latch (``DLLx1``) takes the clock of the last flop before it and
  is open while that clock is low, so it holds the bit for the high phase.
  A flop on the later tree therefore cannot take the bit on the same edge
  that launched it. The latch adds no shift cycle.
* In shift every tree carries ``scan_clk`` through its own clock mux. The
  domain names the tree, whose insertion delay differs from the others'.
* No chain ends on the first flop of a synchronizer.

Instance names are those of the layout database, with brackets escaped as in
the DEF. A chain that crosses from the ``clk_core`` tree to the ``clk_tap``
tree reads as follows (chain 12 of release 1.0, R57 at commit ``25e31aa``).

::

   chain 12 scan_in[12] scan_out[12] length 655
     segment clk_core 326
     flop u_stats.count\[197\]$_DFF_P_ inverting
     ...
     latch scan_lockup_12_1
     segment clk_tap 329
     flop u_ingress_a.type_mem\[4\]\[12\]$_DFFE_PP_ inverting
     ...
   end u_scan_out_gate_12.u_and

The floorplan check compares the file line by line with the chains that it
traces through the placed netlist, and the scan shift simulation takes each
chain's length and inversion from it.

Test protocol
-------------

=====================  ==========  ===============  ================================
Signal                 func        shift            capture
=====================  ==========  ===============  ================================
``test_mode``          0           1                1
``scan_en``            0           1                falls with ``scan_clk``, then 0
``clk_core``           running     running          running at 850 MHz
``clk_tap``            running     running          running at 781.25 MHz
``clk_cfg``            running     not used         not used
``scan_clk``           low         10 ns period,    held low, then one pulse
                                   50% duty
=====================  ==========  ===============  ================================

``clk_core`` and ``clk_tap`` run free through the whole test. The clock
controllers have no reset, and each needs five cycles of its clock with
``scan_en`` high before the first capture.

In shift the chains move on the rising edge of ``scan_clk``. At the falling
edge the tester strobes ``scan_out`` and the functional outputs, and then
drives ``scan_in`` and the functional inputs. The constraints give each of
these ports half a period (5 ns) to the first flop or from the last one.
``scan_en`` changes only at a falling edge, while ``scan_clk`` is low,
because it gates ``scan_clk`` into the fast domains.

A capture cycle runs as below, with times from the falling edge of
``scan_clk`` at which ``scan_en`` falls. The fast pulses count from the
arrival of the fall at each clock controller.

=================  ==========================================================
Time (ns)          Event
=================  ==========================================================
0                  ``scan_en`` falls, and the tester sets the functional
                   inputs for the capture
3.53 to 5.88       first ``clk_core`` pulse, 3 to 5 periods after the fall,
                   and the second one period (1.176 ns) after it
3.84 to 6.40       first ``clk_tap`` pulse, 3 to 5 periods after the fall,
                   and the second one period (1.280 ns) after it
5                  the ``scan_clk`` pulse of this cycle is left out
15 to 20           one ``scan_clk`` pulse, which the ``clk_cfg`` domain
                   captures on
20                 ``scan_en`` rises, and shift resumes with the rise at 25 ns
=================  ==========================================================

The upper bound of 5 periods holds when the fall just misses an edge and the
controller's first synchronizer flop resolves late. Both pulses are full
width at the functional period, and no further pulse follows until
``scan_en`` has risen and fallen again. The specification derives these times
under "Scan enable timing", with the bounds on the arrival of ``scan_en`` at
the ``SE`` pins, the synchronizers and the test clock gates.

The ``clk_cfg`` mux passes ``scan_clk`` ungated in test mode, so that domain
shifts and captures on ``scan_clk`` alone. In the fast domains ``scan_clk``
is gated by ``scan_en``, so the pulse at 15 ns reaches only ``clk_cfg``. It
comes after both fast bursts and one core period more, because the capture
constraints bound the paths between ``clk_core`` and the ``clk_cfg`` domain
to one core period and give them no hold relation.

Hand-off views
--------------

``make views`` builds every view from the routed database into
``build/views``.

=======  ===============================  ============================================
View     Files                            Content
=======  ===============================  ============================================
GDS      ``bream_ftc.gds``                the block's layout without the SRAM layouts,
                                          which the kit does not have. The twelve
                                          macro instances are references to
                                          ``fakeregfile_64x64`` and
                                          ``fakeregfile_128x64``.
LEF      ``bream_ftc.lef``                outline, pins and obstructions
netlist  ``bream_ftc.v``,                 the scan-inserted netlist and its chain
         ``bream_ftc.scan_chains``        definition
SPEF     ``bream_ftc_ss.spef``,           one per corner, extracted from the routed
         ``bream_ftc_tt.spef``,           database. The kit's extraction rules have
         ``bream_ftc_ff.spef``            one corner, so the three hold the same
                                          values.
Liberty  ``bream_ftc_func_ss.lib``,       one timing model per mode and corner, func
         ``bream_ftc_func_tt.lib``,       at SS, TT and FF, shift and capture at SS
         ``bream_ftc_func_ff.lib``,       and FF
         ``bream_ftc_shift_ss.lib``,
         ``bream_ftc_shift_ff.lib``,
         ``bream_ftc_capture_ss.lib``,
         ``bream_ftc_capture_ff.lib``
SDC      ``func.sdc``, ``shift.sdc``,     one per mode, each written out as a single
         ``capture.sdc``                  file
README   ``README``                       notes for the top on the timing models and
                                          the paths that they cannot carry
=======  ===============================  ============================================

SRAM views
----------

The kit's SRAM views are abstract. Their Liberty is typical only and their
layout is empty. We take a 10% derate on the read delay and the macro's 50 ps
setup and hold at every corner, and the sign-off adds the specification's
2.0 mW to each SRAM's Liberty power. Every figure in these notes that
involves the SRAMs is therefore an estimate. When real views replace the
abstract ones, the block is built and signed off again, and the top must
check these items again.

===================================  =============================  ================================
What the abstract views give         Figures that rest on it        What the top checks again
===================================  =============================  ================================
read delay 218 ps typical, 240 ps    setup of the read paths into   the block's Liberty views, and
with the derate, at every corner     S1 (about 875 ps of wire)      flat setup at SS
setup and hold of 50 ps on every     FF hold at the SRAM inputs     the hold margin for flat timing
input, at every corner               (13.5 ps), the 0 to 30 ps
                                     clock lead
clock pin load and clock delay       insertion and skew of          the clock insertion table, and
                                     ``clk_core`` and ``clk_tap``   its own tree balance
Liberty power of 4.5 to 4.7 mW,      power, current per pin group,  its grid against the new
with the 2.0 mW estimate added       static drop                    currents and drop share
outline (8.36 x 28.0 and 33.6 um),   the floorplan, and with it     the LEF's pins and straps, which
pins on M4 on one long side, M1 to   the block's pins and straps    hold only while the real macros
M4 blocked                                                          keep this outline and pin side
no layout                            the GDS, with empty SRAM       DRC and LVS of the merged GDS,
                                     cells                          with the SRAM layouts in place
===================================  =============================  ================================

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

Hold margin for flat timing
---------------------------

The sign-off timing of |build| gives the worst hold slack below at FF,
with 5% on-chip variation and extracted parasitics. Each row is the worst
endpoint of its kind in the run's slack list of each mode. The SRAM row rests
on the typical views.

====================================  =====  =======  ==============
Paths, FF hold slack (ps)             func   capture  shift
====================================  =====  =======  ==============
register to register, data input      17.5   17.5     17.5
register to register, scan input      13.0   13.0     13.0
register to SRAM input                13.5   13.5     13.5
tap inputs to their first flops       64.4   40.8     no hold check
outputs                               745.8  737.2    no hold check
====================================  =====  =======  ==============

* The sign-off command's notes for ASAP7 report hold inside a block 4 to
  6 ps worse in flat timing than in the block alone. The worst slack of
  13.0 ps leaves 7.0 ps after 6 ps. In func at FF 96 endpoints have less
  than 16 ps and 1,450 less than 20 ps, so a flat run that reads more than
  about 13 ps worse shows its first misses on scan inputs all over the block
  and at a read address input of one of tap B's FIFO SRAMs.
* The tap inputs keep 64.4 ps in func and 40.8 ps in capture at FF beyond the
  specification's 60 ps minimum input delay, which the top must still meet.
  Capture keeps less because ``clk_tap`` reaches those flops about 23 ps
  later in that mode, as the clock insertion table shows.
* In func the paths from ``clk_cfg`` to ``clk_core`` keep 51.6 ps at FF. A
  ``clk_core`` pin that lags the ``clk_cfg`` pin takes its lag from this.
* In shift the ports are bounded for setup only (5 ns), so they have no hold
  check.

The 1.0 GHz grade (release 1.2)
-------------------------------

Release 1.2 is release 1.1's function laid out again for a 1.000 ns ``clk_core`` and a
2.000 ns ``clk_cfg`` (``doc/spec.rst``, "Speed grade at 1.0 GHz"). Its views come from
``make grade-views`` into ``build/grade/views`` (R57), and its figures below from R57's views
check and from R60. R59 judged this layout with ``SIGNOFF PASS``. For the top:

* The outline, the core, every signal pin's shape, layer, edge and order, and the ports are
  those of release 1.1, so the block drops into the same place. The sign-off's ``frozen`` check
  holds them to release 1.1's final DEF, and the signal pins of R57's LEF match release 1.1's
  one for one. The LEF differs in its supply pins: the M9 straps come at half the pitch, 30
  ``VDD`` and 31 ``VSS`` straps 10.8 um apart, where release 1.1 had 15 and 16 at 21.6 um.
* Every other view is new: GDS, scan-inserted netlist, chain definition, SPEF and the timing
  models. The chain definition has 16 chains of 656 and 657 flops (R57), so a pattern takes 657
  shift cycles as in release 1.1, but the order of the flops differs and the test program must
  read the new file.
* ``clk_core`` and ``clk_cfg`` must come at 1.0 GHz and 500 MHz, edge-aligned. ``clk_tap`` and
  ``scan_clk`` are unchanged, and so is the test protocol, with the capture pulses at the
  functional period.
* The top takes less of each period on the event and register ports (below), and more current
  per strap.
* Counts in cycles are unchanged, so times in ns shrink with the period: ready after a core reset
  140 ns, ``WAIT_LIMIT`` 1.0 us at its reset value, heartbeat interval 48 ns.

Port timing at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~

External delays relative to each clock at its pin, with the same drivers and loads as release
1.1. The last column is the views check's worst case on the grade's SS model (R57).

============================  ========  =========  =======================  =====================================
Ports                         Clock     Direction  Delay (ps)               Worst at SS inside the block (ps)
============================  ========  =========  =======================  =====================================
tap data, type and valid      clk_tap   in         60 minimum, 510 maximum  setup 485.2, hold -33.5 at FF
``tap_*_ready``               clk_tap   out        575                      clock to output 439.4
``evt_data``, ``evt_valid``   clk_core  out        450                      clock to output 339.8
``evt_ready``                 clk_core  in         400                      setup 384.8, hold 98.4 at FF
AXI4-Lite inputs              clk_cfg   in         1000                     setup 629.0
AXI4-Lite outputs             clk_cfg   out        1000                     clock to output 564.3
============================  ========  =========  =======================  =====================================

The event output registers take their clock ahead of the rest of the ``clk_core`` tree, so that
the event outputs keep their slack at 450 ps. At SS the latest ``evt_data`` register takes it at
240.2 ps in func and 253.7 ps in capture, 31.4 ps ahead of the tree's mean in both modes, and
``evt_valid``'s register at 227.6 and 241.1 ps, within the grade's 280 ps (R60,
``make grade-event-ports``). The sign-off holds every register on a port path within 50 ps of
the mean arrival.

Clock insertion at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~

Measured as under "Clock insertion and skew", on the grade's layout (R60, ``make
grade-clock-report`` and the same report at FF with ``CLOCK_REPORT_CORNER=fast`` and the FF
Liberty files).

==========================  =======  ========================  =====  ========================  =====
Clock                       Mode     SS min, mean, max (ps)    Skew   FF min, mean, max (ps)    Skew
==========================  =======  ========================  =====  ========================  =====
``clk_core``                func     223.2, 271.6, 289.1       65.8   132.1, 161.9, 176.6       44.4
``clk_tap``                 func     226.7, 246.5, 249.1       22.5   134.9, 153.1, 155.5       20.5
``clk_cfg``                 func     230.0, 236.3, 237.4       7.4    144.7, 149.1, 150.6       5.9
``clk_core``, ``clk_cfg``   func     223.2, 271.2, 289.1       65.8   132.1, 161.8, 176.6       44.4
``clk_core``                capture  236.7, 285.1, 302.6       65.8   135.5, 165.2, 179.9       44.4
``clk_tap``                 capture  281.2, 301.1, 303.7       22.5   159.2, 177.5, 179.8       20.5
``scan_clk``                capture  275.7, 281.9, 283.1       7.4    170.2, 174.6, 176.1       5.9
==========================  =======  ========================  =====  ========================  =====

In capture ``clk_core`` passes the clock controller's gate and the test clock cell, and its mean
arrival at SS is 13.5 ps later than in func. The ``clk_core`` skew of 65.8 ps is within the
specification's 80 ps.

Power and supply current at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off power check on the workload at 1.0 GHz gave 116.8 mW at the typical corner (R60),
against 101.0 mW for release 1.1 at 850 MHz (R51), with each SRAM at its Liberty power plus the
specification's 2.35 mW. That is 166.9 mA on each rail. It is an estimate, like release 1.1's.
The current per M9 strap is the sum over the V8 vias under each strap in the static drop
analysis of R60 (``make grade-drop-map`` with ``GRADE_SIGNOFF_RUN`` set to that run, which writes
``build/grade/strap_currents.txt``):

=====  ==============  ==============  ===========  ===========
Group  ``VSS`` x (um)  ``VDD`` x (um)  ``VSS`` mA   ``VDD`` mA
=====  ==============  ==============  ===========  ===========
0      7.5             10.1            0.1          0.2
1      18.3            20.9            0.5          0.7
2      29.1            31.7            1.0          1.1
3      39.9            42.5            1.4          1.4
4      50.7            53.3            1.6          1.8
5      61.5            64.1            7.8          9.7
6      72.3            74.9            5.4          3.6
7      83.1            85.7            7.4          9.5
8      93.9            96.5            6.0          5.0
9      104.7           107.3           10.9         10.2
10     115.5           118.1           3.3          3.9
11     126.3           128.9           11.2         11.2
12     137.1           139.7           11.2         11.2
13     147.9           150.5           3.9          3.2
14     158.6           161.2           10.4         11.5
15     169.5           172.1           10.6         11.1
16     180.3           182.9           5.4          3.4
17     191.1           193.7           7.8          10.2
18     201.9           204.5           10.0         10.8
19     212.7           215.3           8.4          4.9
20     223.5           226.1           4.7          8.0
21     234.2           236.9           8.4          5.7
22     245.1           247.7           9.1          9.5
23     255.9           258.5           3.1          2.6
24     266.7           269.3           9.6          10.3
25     277.5           280.1           3.2          1.9
26     288.3           290.9           1.6          1.5
27     299.1           301.7           1.4          1.3
28     309.9           312.5           1.0          0.9
29     320.7           323.3           0.4          0.3
30     331.5           none            0.1          none
total                                  166.9        166.9
=====  ==============  ==============  ===========  ===========

A group is one ``VSS`` strap and the ``VDD`` strap east of it, at the strap centres. The straps
over the FIFO pairs and the SRAM row carry the most, and no strap carries more than 11.5 mA,
against 15.9 mA in release 1.1 (R51) with half as many straps.

Static drop at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~

The drops of the block and of the top add, and the specification's 2% of 0.7 V (14 mV) holds
from the supply to every cell. The top's grid took 0.65% on ``VDD`` and 0.78% on ``VSS`` at
release 1.1's 143.8 mA a rail (R14). That figure is of the top's grid, which did not change. The
drop of that grid grows with its current, so at the grade's 166.9 mA a rail (R60) it takes
0.65% x 166.9/143.8 = 0.75% on ``VDD`` and 0.78% x 166.9/143.8 = 0.91% on ``VSS``. These are
the top's shares. They leave the block 1.25% and 1.09%, and the tighter rail sets the block's
limit at 1.0% per rail, rounded down. With the block at that limit the chip stays within 2% on
each rail.

=====  ====================  ================  ================  ======================  ================
Rail   Top's share           Block limit       Block (R60)       Sum, block at limit     Sum at R60
=====  ====================  ================  ================  ======================  ================
VDD    5.28 mV (0.75%)       7.0 mV (1.0%)     4.18 mV (0.60%)   12.28 mV (1.75%)        9.46 mV (1.35%)
VSS    6.34 mV (0.91%)       7.0 mV (1.0%)     5.06 mV (0.72%)   13.34 mV (1.91%)        11.40 mV (1.63%)
=====  ====================  ================  ================  ======================  ================

The top's grid must hold every strap of every copy within its share at the strap currents above.
Both shares and the block's drop rest on the SRAM power estimate, so they are estimates too.

The drop map of ``make grade-drop-map`` draws each rail over the die at its true aspect, with the
SRAMs outlined and the colour scale ending at the block's limit. ``runs/grade_drop_map.png`` is
its map of R59's run. The worst ``VDD`` drop and the worst ``VSS`` drop are both at
the FIFO SRAM of tap A that holds data bits 63:0 (87.9, 16.1 um, R60).

The derivative with three holes (release 1.3)
---------------------------------------------

Release 1.3 is release 1.1's function at 850 MHz with three open holes per flow (``HOLES = 3``,
fourteen SRAMs), laid out in an outline of its own (``doc/spec.rst``, "Derivative with three open
holes per flow"). Its views come from ``make holes3-views`` into ``build/holes3/views`` (R57).
Its figures come from R57's views check and from R58, the release's sign-off run on R57's build
(``SIGNOFF PASS``), with its project checks. R59 judged the same layout again with the same
figures. For the top:

* The outline is 356.4 x 71.28 um, 21.6 um wider and 4.32 um taller than release 1.1's, with the
  same 2.16 um margin and grid. The core is 352.08 x 66.96 um.
* Every port keeps release 1.1's edge and its order along that edge (the floorplan check against
  the order written from release 1.1's final DEF, ``holes3/pin_order.txt``). The positions along
  each edge differ, because each group is spread over its own segment of the longer edges: the
  tap pins 64 um wide about the centre of their FIFO pair, the clock and reset pins within 6 um
  of the south middle, the register interface west of the SRAM row and the event port east of
  it on the north edge, and the scan and test pins about the middle of the west edge.
* The M9 straps come at 10.8 um, as in the grade: 32 ``VDD`` and 33 ``VSS`` straps.
* The chain definition has 16 chains of 689 and 690 flops (R57), so a pattern takes 690 shift
  cycles. The test protocol is unchanged.
* Software sees the third hole slot in ``FLOW_DATA3`` and ``FLOW_DATA7`` (``doc/interface.rst``).
  Every other register, port and cycle count is release 1.1's.

Port timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The external delays, drivers and loads are release 1.1's ("Port timing" above). The last column
is the views check's worst case on the derivative's SS model (R57).

============================  ========  =========  =======================  =====================================
Ports                         Clock     Direction  Delay (ps)               Worst at SS inside the block (ps)
============================  ========  =========  =======================  =====================================
tap data, type and valid      clk_tap   in         60 minimum, 510 maximum  setup 477.3, hold -45.5 at FF
``tap_*_ready``               clk_tap   out        575                      clock to output 434.7
``evt_data``, ``evt_valid``   clk_core  out        530                      clock to output 405.8
``evt_ready``                 clk_core  in         470                      setup 332.6, hold 97.8 at FF
AXI4-Lite inputs              clk_cfg   in         1175                     setup 751.6
AXI4-Lite outputs             clk_cfg   out        1175                     clock to output 443.4
============================  ========  =========  =======================  =====================================

The event output registers take their clock with the rest of the ``clk_core`` tree, at 246.1 ps
in func and 298.5 ps in capture at SS (``evt_valid``'s register at 253.8 and 306.3 ps), against
the 350 ps that the release's port budget allows (R58, ``make holes3-event-ports``).

Clock insertion of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Measured as under "Clock insertion and skew" by R58's project checks (``make holes3-clock-report``
and the same report at FF).

==========================  =======  ========================  =====  ========================  =====
Clock                       Mode     SS min, mean, max (ps)    Skew   FF min, mean, max (ps)    Skew
==========================  =======  ========================  =====  ========================  =====
``clk_core``                func     223.0, 246.5, 256.1       33.2   129.4, 151.5, 161.4       32.0
``clk_tap``                 func     248.3, 269.6, 273.5       25.2   146.1, 164.7, 167.9       21.9
``clk_cfg``                 func     212.8, 224.0, 225.3       12.4   133.0, 142.7, 143.8       10.8
``clk_core``, ``clk_cfg``   func     212.8, 246.3, 256.1       43.3   129.4, 151.4, 161.4       32.0
``clk_core``                capture  275.4, 298.9, 308.6       33.2   152.7, 174.8, 184.7       32.0
``clk_tap``                 capture  242.8, 264.0, 268.0       25.2   137.0, 155.7, 158.9       21.9
``scan_clk``                capture  254.5, 265.7, 266.9       12.4   157.0, 166.7, 167.8       10.8
==========================  =======  ========================  =====  ========================  =====

Power, current and static drop of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off power check on the workload gave 116.2 mW at the typical corner (R58), of which the
fourteen SRAMs take 93.4 mW at their Liberty power plus the specification's 2.0 mW each. That is
166.0 mA on each rail at 0.7 V. It is an estimate, like release 1.1's. The current per M9 strap
is in ``build/holes3/strap_currents.txt`` (``make holes3-drop-map`` on R58's run). No strap
carries more than 9.5 mA.

The top's grid took 0.65% on ``VDD`` and 0.78% on ``VSS`` at release 1.1's 143.8 mA a rail
(R14, a figure of the top's grid, which did not change). At the derivative's 166.0 mA it takes
0.65% x 166.0/143.8 = 0.75% and 0.78% x 166.0/143.8 = 0.90%, which leaves the block 1.25% and
1.10%. The block's limit is 1.0% per rail, set by the tighter rail.

=====  ====================  ================  ================  ======================  ================
Rail   Top's share           Block limit       Block (R58)       Sum, block at limit     Sum at R58
=====  ====================  ================  ================  ======================  ================
VDD    5.25 mV (0.75%)       7.0 mV (1.0%)     4.36 mV (0.62%)   12.25 mV (1.75%)        9.61 mV (1.37%)
VSS    6.30 mV (0.90%)       7.0 mV (1.0%)     4.52 mV (0.65%)   13.30 mV (1.90%)        10.82 mV (1.55%)
=====  ====================  ================  ================  ======================  ================

The drop map is ``runs/holes3_drop_map.png`` (``make holes3-drop-map`` on R59's run). Both rails' worst
points lie at tap A's FIFO SRAMs, ``VDD`` at the one that holds data bits 63:0 (78.9, 16.1 um)
and ``VSS`` at the one that holds bits 127:64 (56.6, 16.1 um). The shares and the block's drop
rest on the SRAM power estimate.

Release 1.4, power recovery by clock gating
-------------------------------------------

Release 1.4 is release 1.1's function at 850 MHz with its SRAM ports and enabled register groups
on gated clocks. It keeps release 1.1's outline (334.80 x 66.96 um), pins, pin order, register
file places, power grid, clocks and port budgets, so the top places it in release 1.1's channel
unchanged. ``make lp-views`` writes its hand-off views into ``build/lp/views`` and checks them
against release 1.1's budgets (R57). What the top sees differently is the clock insertion, the
current and the drop. R59 judged this layout with ``SIGNOFF PASS``. Its figures below come from
R60, except the placed-netlist power of R47.

Clock insertion
~~~~~~~~~~~~~~~

The gates put one more level on every tree. The project's clock report on the routed layout
(R60, ``make lp-clock-report`` and the same report at FF), controller and mux included, over
every sink with the register file clock pins behind their gates:

==========================  =======  ========================  =====  ========================  =====
Clock                       Mode     SS min, mean, max (ps)    Skew   FF min, mean, max (ps)    Skew
==========================  =======  ========================  =====  ========================  =====
``clk_core``                func     245.5, 267.3, 284.0       38.5   144.2, 163.3, 180.4       36.2
``clk_tap``                 func     215.5, 247.5, 255.3       39.8   130.0, 153.6, 160.9       30.9
``clk_cfg``                 func     232.6, 236.5, 237.5       4.9    146.1, 149.7, 151.0       5.0
``clk_core``, ``clk_cfg``   func     232.6, 267.0, 284.0       51.4   144.2, 163.1, 180.4       36.2
``clk_core``                capture  268.2, 290.0, 306.8       38.5   157.9, 177.0, 194.1       36.2
``clk_tap``                 capture  240.2, 272.1, 280.0       39.8   144.6, 168.3, 175.6       30.9
``scan_clk``                capture  274.5, 278.4, 279.4       4.9    170.3, 173.9, 175.2       5.0
==========================  =======  ========================  =====  ========================  =====

The port budgets count from the clock at the pin, so the tree's insertion is the block's own. A
top that balances its clocks to the block should take the figures above and not release 1.1's.
At their latest sinks at SS they come 14.0 to 25.4 ps earlier than release 1.1's in func (R51),
and 51.3 ps earlier on ``clk_tap`` and 33.8 ps earlier on ``scan_clk`` in capture, while
``clk_core`` in capture comes 12.7 ps later.

Power and supply current
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off power check on the workload (``test=workload``, 5,163 ns, TT, every clock at its
functional period) gave, beside release 1.1's R51:

=======================================  ==============  ==============
Part                                     Release 1.1     Release 1.4
                                         (mW, R51)       (mW, R60)
=======================================  ==============  ==============
clock network                            4.6             3.7
sequential cells                         11.4            7.7
combinational cells                      5.0             4.9
SRAMs, from their abstract Liberty       55.9            36.3
SRAMs, the specification's estimate      24.0            24.0
total                                    101.0           76.5
current on each rail                     144.2 mA        109.3 mA
=======================================  ==============  ==============

The project's power script (R60, ``make eco1-power-workload`` and ``make lp-power-workload``)
splits the SRAMs' Liberty power by clock pin on the same workload: 27.45 mW on read clocks and
26.70 mW on write clocks for release 1.1, 21.02 and 13.49 mW for release 1.4. It gives 76.60 mW
for release 1.4 on the workload, 0.06 mW above sign-off's. At ``test=random,seed=1``, lighter
traffic with losses and SACK blocks, it gives 99.74 mW for release 1.1 and 64.77 mW for release
1.4 (R60, ``make eco1-power-random`` and ``make lp-power-random``). Each of the four runs
annotated every pin from the simulation. The SRAM figures rest on the abstract views and are
estimates.

Release 1.4's placed netlist, with the placement's wire estimates and no clock tree yet, gave
77.13 mW on the workload and 64.85 mW at ``test=random,seed=1`` (R47, ``runs/r46_signoff.rst``).
That figure is of the first hand-off's placement. The placed-netlist power run
(``make lp-power-placed-workload``) was not made again on the current layout.

Static drop
~~~~~~~~~~~

The top's grid took 0.65% on ``VDD`` and 0.78% on ``VSS`` at release 1.1's 143.8 mA a rail (R14,
a figure of the top's grid, which did not change). At release 1.4's 109.3 mA (R60) it takes
0.65% x 109.3/143.8 = 0.49% and 0.78% x 109.3/143.8 = 0.59%. The block's limit is 1.3% per
rail.

=====  ====================  ================  ================  ======================  ================
Rail   Top's share           Block limit       Block (R60)       Sum, block at limit     Sum at R60
=====  ====================  ================  ================  ======================  ================
VDD    3.46 mV (0.49%)       9.1 mV (1.3%)     6.88 mV (0.98%)   12.56 mV (1.79%)        10.34 mV (1.48%)
VSS    4.15 mV (0.59%)       9.1 mV (1.3%)     6.22 mV (0.89%)   13.25 mV (1.89%)        10.37 mV (1.48%)
=====  ====================  ================  ================  ======================  ================

The drop map is ``runs/lp_drop_map.png`` (``make lp-drop-map`` on R59's run). Both rails' worst points lie at scoreboard SRAM 2 (126.8, 48 um, R60). The current per
M9 strap is in ``build/lp/strap_currents.txt``, written by the same target. No strap carries more
than 15.4 mA, and the straps between x 93 and 162 um carry 10.6 to 15.4 mA each, against 0.2 to
1.3 mA at the die's east and west ends.
