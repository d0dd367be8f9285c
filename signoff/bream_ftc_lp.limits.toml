kind = "block"
kit = "asap7"

# Power recovery: the release 1.1 function at 850 MHz with clock gating, in release 1.1's outline and pins.

# Ceiling for the size check: twice the 50,000-cell estimate
cells = 100000

# Static drop: the block's share per rail. Release 1.1 left the top 0.65% on VDD and 0.78% on VSS at 143.8 mA; at
# about 114 mA a top grid built to those shares takes 0.52% and 0.62%, and the tighter rail sets the limit, rounded down.
[limits]
ir_drop_pct = 1.3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Abstract-model estimate for every SRAM instance, and the workload of release 1.1's power figure
[power]
workload = "test=workload"
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

# CLOCKS
# Setup uncertainty is 3% of each period, hold uncertainty 10 ps.
[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.0353]

[[timing.clock]]
name = "clk_tap"
modes = ["func", "capture"]
period_ns = 1.280
uncertainty_ns = [0.010, 0.0384]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.010, 0.0706]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORTS
# Delays are relative to each clock at its pin. Where one value is given, it is both the minimum and the maximum.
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
output_ns = [0.530, 0.530]
against = "pin"

[[timing.port]]
name = ["evt_ready"]
modes = ["func", "capture"]
input_ns = [0.470, 0.470]
against = "pin"

[[timing.port]]
name = ["axi_awaddr", "axi_awvalid", "axi_wdata", "axi_wstrb", "axi_wvalid", "axi_bready", "axi_araddr", "axi_arvalid", "axi_rready"]
modes = ["func"]
input_ns = [1.175, 1.175]
against = "pin"

[[timing.port]]
name = ["axi_awready", "axi_wready", "axi_bresp", "axi_bvalid", "axi_arready", "axi_rdata", "axi_rresp", "axi_rvalid"]
modes = ["func"]
output_ns = [1.175, 1.175]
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

# Release 1.1 took 100.7 mW at TT on the workload, of which 24.0 mW is the SRAM estimate above. Gating the SRAM
# ports and the register groups with enables is budgeted at 78 to 80 mW.
[[goal]]
figure = "power_mw"
max = 82.0

# FROZEN OUTLINE
# Release 1.1's outline, since the block fills the same channel of the top: a die of 334.80 x 66.96 um.
[[goal]]
figure = "die_area_um2"
min = 22418.0
max = 22418.4

[[goal]]
figure = "die_width_um"
min = 334.79
max = 334.81
