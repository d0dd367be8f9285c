R02 First placement at the specification's clocks
=================================================

Synthesis, scan swap and stitch, floorplan, power grid and placement at ``HOLES = 2``, commit
``a76c9ba``, four threads (``make synth equiv place placed-def check-floorplan early``, 7 min 41 s
including the equivalence proof and the early sign-off check).

Floorplan
---------

The core was sized from the real cell area of the first synthesis (9,582 um2 with the macros,
10,891 um2 with taps and scan flops) at 52% utilization, then rounded to a 5:1 outline on a
2.16 um grid.

================  ============================
Die               334.80 x 66.96 um, 22,418 um2
Core              330.48 x 62.64 um, 20,701 um2
Utilization       52.5% (cells, taps and macros)
Components        53,397 (969 taps, 12 macros)
Scan              16 chains of 655 or 656 flops, 2 lockup latches
================  ============================

The floorplan check passed every item (outline, utilization, facing macro pairs, macro edges,
keep-outs, pin sides, routing layers, chains, scan enable fanout). The early sign-off check passed
lock, placement (taps), sdc, constrained and exceptions. The placed netlist with its scan chains
was proved equal to the RTL with ``test_mode`` and ``scan_en`` low.

Timing at SS
------------

Placed timing, per mode, with the 300 ps planned tree latency as ideal latency, 5% derates, the
specification's uncertainty and estimated placement parasitics (``make mode-timing``):

=======  ========  =========  =====  ========
Mode     Clock     Setup WNS  TNS    Hold WNS
=======  ========  =========  =====  ========
func     clk_core  +44.6      0      +31.1
func     clk_tap   +236.6     0      -199.1
func     clk_cfg   +489.4     0      +27.3
shift    scan_clk  +4399.4    0      +27.3
capture  clk_core  +44.6      0      +31.1
capture  clk_tap   +236.6     0      -199.1
capture  scan_clk  +4611.8    0      +27.3
=======  ========  =========  =====  ========

All times are in ps. Setup is met in every mode, so no RTL change was needed for placed timing.
The worst clk_core path is the merge's select loop (``u_ingress_b`` head data to
``u_merge.a_first``). The clk_tap hold misses are the 290 tap inputs, which have 60 ps of minimum
input delay against the ideal 300 ps latency, and are repaired with delay cells after the clock
tree.

A check seen to fail: with ``MODE_WNS_LIMIT=-50`` (demanding +50 ps) the func mode fails on
clk_core at +44.6 ps.
