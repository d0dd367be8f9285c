R24 and R25 Derivative with three holes: synthesis, trial placement and RTL freeze
==================================================================================

The derivative is release 1.1's RTL with ``HOLES = 3`` (``holes3/rtl.patch``), commit ``1cb2ff5``
for R24 and ``3bd5d86`` for R25, built by ``make holes3-src holes3-synth holes3-place`` on eight
threads in ``build/holes3``.

Synthesis (R24)
---------------

The copy was synthesized flat at the releases' constraints (SS, 1.176 ns ``clk_core``), and once
more with the units kept apart for the count by unit. Release 1.1's copy at ``HOLES = 2`` was
synthesized the same way for comparison.

=====================  ==========================  ==========================  ===================
Figure                 Derivative, ``HOLES = 3``   Release 1.1, ``HOLES = 2``  R01 at ``HOLES = 3``
=====================  ==========================  ==========================  ===================
Cells, flat            48,265                      44,490                      50,327
Registers              11,036                      10,512                      11,017
Area with macros       10,691 um2                  9,607 um2                   10,825 um2
Ideal-clock estimate   -107.7 ps                   -44.3 ps                    -13 ps
=====================  ==========================  ==========================  ===================

R01 ran the first RTL with a synthesis script that could still merge and drop registers. Today's
script keeps every register with its polarity, and it gives release 1.1 an estimate of -44.3 ps
where R01 gave -1 ps at ``HOLES = 2``, so the estimates of the two runs are not comparable. The
count is far under the size check's ceiling of 116,000.

============  ====================  ====================  ======  =========
Unit          ``HOLES = 2`` cells   ``HOLES = 3`` cells   Change  Registers
============  ====================  ====================  ======  =========
ingress A     6,303                 6,333                 +30     1,789
ingress B     6,378                 6,344                 -34     1,789
merge         2,727                 2,719                 -8      381
scoreboard    17,864                22,453                +4,589  3,455
formatter     8,232                 8,202                 -30     2,200
stats         4,926                 4,935                 +9      1,330
regs          726                   769                   +43     76
clocking      44                    44                    0       16
top level     21                    21                    0       0
Total         47,221                51,820                +4,599  11,036
============  ====================  ====================  ======  =========

The run with the units kept apart counts 7.4% more cells than the flat one, as R01 found. The
change is the scoreboard's: 524 more registers for the third slot of both directions, and the
wider slot compares and picks. The other units differ by the synthesis tool's choices alone.

Trial placement (R24)
---------------------

The first outline came from the plan: 356.4 x 71.28 um, a core of 352.08 x 66.96 um
(23,575 um2) on the releases' 2.16 um margin, with the 1.0 GHz grade's power grid. The north row
holds five facing pairs from x = 93.474 to 262.754 um. Each FIFO pair was placed 10 um from the
row's macros, 8 um outside their 2 um halo before the snap to the macros' track phase.

Placed timing at SS with the planned 300 ps tree latency, scan flops, clock gates, 5% OCV, the
specification's uncertainty and placement parasitics (``make holes3-mode-timing``):

=======  ========  =========  ===  ========
Mode     Clock     Setup WNS  TNS  Hold WNS
=======  ========  =========  ===  ========
func     clk_core  +53.4      0    +38.6
func     clk_tap   +227.7     0    -199.2
func     clk_cfg   +483.0     0    +57.6
shift    scan_clk  +4352.7    0    +38.6
capture  clk_core  +53.4      0    +38.6
capture  clk_tap   +227.7     0    -199.2
capture  scan_clk  +4616.9    0    +57.6
=======  ========  =========  ===  ========

The worst ``clk_core`` paths in func (``MODE_PATH_COUNT=12``; slack in ps, distance between the
two registers in um):

======  ========  ==================================  ==================================
Slack   Distance  Start                               End
======  ========  ==================================  ==================================
+53.4   190.9     ``u_stats.inc[4]``                  ``u_stats.count[159]``
+58.0   9.9       ``u_stats.count[384]``              ``u_stats.count[414]``
+65.1   31.4      ``u_ingress_b.entry_data[0][1]``    ``u_merge.a_first``
+70.1   121.7     ``u_formatter.fmt_free[2]``         ``u_merge.mark_ok_b``
+82.2   57.6      ``u_scoreboard.history1[481]``      ``u_scoreboard.s3_entry[100]``
======  ========  ==================================  ==================================

Every mode met setup with margin, so no path called for an RTL restructuring. The worst path is
a counter increment that the placer stretched over 191 um, which placement moves from run to
run, not a cone that ``HOLES = 3`` widened. The scoreboard's S2 cone into ``s3_entry`` kept
+82.2 ps. The ``clk_tap`` hold misses are the tap inputs against the ideal latency, as in R02,
and are repaired after the tree.

The floorplan check passed every item but the FIFO clearance. Tap A's pair stood 9.568 um from
the row's macros, 7.568 um outside the row's 2 um halo, where the derivative's rule asks for
8 um. The snap to the macros' 0.432 um track phase had moved it 0.432 um towards the row.

Utilization and outline
~~~~~~~~~~~~~~~~~~~~~~~

Cells, taps and macros took 51.3% of the core, 12,094 um2. At 52% that would need a core of
23,258 um2. The nearest 5:1 outlines on the 2.16 um grid are 345.6 x 69.12 um (54.7%) and
356.4 x 71.28 um (51.3%), so the outline stays at 356.4 x 71.28 um, a die of 25,404.2 um2. It is
now a goal of ``signoff/bream_ftc_holes3.toml`` (``die_area_um2`` and ``die_width_um``).

RTL freeze
~~~~~~~~~~

No RTL patch was needed, so the derivative's RTL is frozen as it stood in R24: release 1.1's RTL
(``eco/rtl.patch``) with ``HOLES = 3`` (``holes3/rtl.patch``), commit ``1cb2ff5``. R24 was the
first placement of that RTL, and the outline above is derived from it.

Placement with the FIFO rule (R25)
----------------------------------

``holes3/config.mk`` now places each FIFO pair 10.5 um from the row's macros
(``FIFO_ROW_GAP``), which leaves room for the snap, and the floorplan check holds it to 8 um
outside the halo (``FIFO_HALO_CLEARANCE``). The releases keep 8 um from the macros, which came
to 7.84 um after the snap (5.84 um outside the halo); their layouts are unchanged.

===================================  ===================  ===================
Figure                               R24                  R25
===================================  ===================  ===================
Tap A's FIFO pair outside the halo   7.568 um (fails)     8.432 um
Utilization                          51.3%                51.4%
Setup, func and capture, clk_core    +53.4 ps             +79.0 ps
Setup, shift                         +4352.7 ps           +4347.9 ps
Cells as placed                      \                    57,861 with 3,925 taps, and 14 SRAMs
===================================  ===================  ===================

R25's worst ``clk_core`` paths are the scoreboard's S3 and S2 loops, +79.0 ps from
``s3_rtt_sample`` into the event word over 121 um and +92.6 ps from ``s3_entry`` back into itself.
The stats counter that led in R24 comes at +102.7 ps.

On R25's placed layout:

- ``make holes3-check-floorplan`` passes every item: outline 5.000:1, utilization 51.4%, five
  north pairs each written from the same entry registers, FIFO clearance, macro legality,
  keep-outs, pin sides, the order of all 567 ports against release 1.1's final layout, routing
  layers, 16 chains of 689 or 690 flops (11,026 scan flops), the chain file and the scan enable
  tree.
- ``make holes3-check-floorplan-case`` swaps two row macros, moves a FIFO macro towards the row
  and swaps two ports in the order. The facing pairs, FIFO clearance and port order items each
  fail.
- ``make holes3-equiv-place`` proves the placed netlist equal to the derivative's RTL with
  ``test_mode`` and ``scan_en`` low, 14 SRAMs compared at their pins.
- ``make holes3-early`` passes lock, placement (taps), exceptions, constrained and sdc.

.. image:: holes3_placed.png
   :width: 100%

The placed derivative (R25): five facing pairs on the north edge, records west and hole slots
east, and the FIFO pairs on the south edge clear of the row.

Not run: clock trees, routing, the sign-off run and the static drop. They follow once the
outline is locked.
