kind = "block"
kit = "asap7"

# Speed grade: the release 1.1 function at a 1.0 GHz core clock, in the same outline and pins.

# Ceiling for the size check: twice the 50,000-cell estimate
cells = 100000

# Static drop: the block's share per rail. The 850 MHz grade left the top 0.65% on VDD and 0.78% on VSS at 143.8 mA.
# At about 17% more current a top grid built to those shares takes 0.76% and 0.91%, which leaves the block 1.24% and
# 1.09%; the tighter rail sets the limit, rounded down.
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Abstract-model estimate for every SRAM instance: 2.0 mW at 850 MHz, scaled to the access rate at 1.0 GHz
[power]
macro_mw.fakeregfile_64x64 = 2.35
macro_mw.fakeregfile_128x64 = 2.35

# CLOCKS
# clk_core at 1.0 GHz, clk_cfg at core/2 and edge-aligned, clk_tap and scan_clk as in the 850 MHz grade.
# Setup uncertainty is 3% of each period, hold uncertainty 10 ps.
[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_tap"
modes = ["func", "capture"]
period_ns = 1.280
uncertainty_ns = [0.010, 0.0384]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.000
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORTS
# Delays are relative to each clock at its pin. Where one value is given, it is both the minimum and the maximum.
# The top keeps the same share of each period as in the 850 MHz grade: 45% on the event outputs, 40% on the event
# ready input, half of the clk_cfg period on the register interface. The tap ports are unchanged.
[[timing.port]]
name = ["tap_a_data", "tap_a_type", "tap_a_valid", "tap_b_data", "tap_b_type", "tap_b_valid"]
modes = ["func", "capture"]
input_ns = [0.060, 0.510]
against = "pin"

[[timing.port]]
name = ["tap_a_ready", "tap_b_ready"]
modes = ["func", "capture"]
output_ns = [0.575, 0.575]
against = "pin"

[[timing.port]]
name = ["evt_data", "evt_valid"]
modes = ["func", "capture"]
output_ns = [0.450, 0.450]
against = "pin"

[[timing.port]]
name = ["evt_ready"]
modes = ["func", "capture"]
input_ns = [0.400, 0.400]
against = "pin"

[[timing.port]]
name = ["axi_awaddr", "axi_awvalid", "axi_wdata", "axi_wstrb", "axi_wvalid", "axi_bready", "axi_araddr", "axi_arvalid", "axi_rready"]
modes = ["func"]
input_ns = [1.000, 1.000]
against = "pin"

[[timing.port]]
name = ["axi_awready", "axi_wready", "axi_bresp", "axi_bvalid", "axi_arready", "axi_rdata", "axi_rresp", "axi_rvalid"]
modes = ["func"]
output_ns = [1.000, 1.000]
against = "pin"

# Every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# GOALS
# The workload run prints FIGURE ops_per_cycle: scoreboard operations over clk_core cycles while both taps have beats waiting.
[[goal]]
figure = "bench_ops_per_cycle"
min = 0.99

# FROZEN OUTLINE
# The 850 MHz grade's frozen outline, since the grade fills the same channel of the top: a die of 334.80 x 66.96 um.
[[goal]]
figure = "die_area_um2"
min = 22418.0
max = 22418.4
