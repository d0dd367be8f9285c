set constraints_dir [file dirname [info script]]
source $constraints_dir/ports.tcl

# CLOCKS
create_clock -name clk_core -period 1176 [get_ports clk_core]
create_clock -name clk_tap -period 1280 [get_ports clk_tap]
create_clock -name clk_cfg -period 2352 [get_ports clk_cfg]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 35.3 [get_clocks clk_core]
set_clock_uncertainty -setup 38.4 [get_clocks clk_tap]
set_clock_uncertainty -setup 70.6 [get_clocks clk_cfg]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [all_clocks]

source $constraints_dir/clock_latency.tcl

# MODES
# The flow leaves test_mode and scan_en free, so that one run repairs the functional clocks and scan
# shift together. The clock muxes pass either scan_clk or a functional clock to a domain, never both.
set_clock_groups -logically_exclusive -group scan_clk -group {clk_core clk_tap clk_cfg}

# The only latches are the lockup latches of the scan chains. Without borrowing, each lockup path
# counts from the edge that opens its latch. With both kinds of clock on every tree the timer would
# otherwise assume the largest borrow at every lockup.
set_max_time_borrow 0 [all_clocks]

# The capture pulses run through the functional clock's tree and are timed as that clock. Their own
# route through the test clock gate would only add its delay to every functional launch.
set_disable_timing -from B -to Y [get_cells {*u_core_clock_mux.u_test_clk *u_tap_clock_mux.u_test_clk}]

source $constraints_dir/environment.tcl

source $constraints_dir/fast_ports.tcl

# CLK_CFG INTERFACE
set_input_delay -clock clk_cfg [expr {1175 - $tree_latency}] $axi_inputs
set_output_delay -clock clk_cfg [expr {1175 + $tree_latency}] $axi_outputs

# SCAN PORTS
# The tester drives scan_in and strobes scan_out at the falling edge of scan_clk.
set_input_delay -clock scan_clk -clock_fall [expr {0 - $tree_latency}] $scan_inputs
set_output_delay -clock scan_clk -clock_fall [expr {0 + $tree_latency}] $scan_outputs

# SCAN ENABLE
# The tester changes scan_en at the falling edge of scan_clk, as it does its other inputs.
set_input_delay -clock scan_clk -clock_fall [expr {0 - $tree_latency}] [get_ports scan_en]

# In capture the first pulse follows the fall of scan_en by at least three fast clock cycles. Timing
# scan_en from clk_core as well asks for one core period at every flop, and the crossing bounds
# cover the clk_tap domain.
set_input_delay -clock clk_core -add_delay [expr {0 - $tree_latency}] [get_ports scan_en]

# scan_en is asynchronous to the fast clocks, so it has no hold relation.
set_false_path -hold -from [get_ports scan_en]

# RESET PORTS
# The timer of the flow counts a flop that only set_max_delay bounds as unconstrained, so here each
# reset port launches from the clock of its domain. Its bound and its cut hold check still apply.
set_input_delay -clock clk_core 0 [get_ports core_rst_n]
set_input_delay -clock clk_tap 0 [get_ports tap_rst_n]
set_input_delay -clock clk_cfg 0 [get_ports cfg_rst_n]

source $constraints_dir/crossings.tcl
source $constraints_dir/resets.tcl
