set constraints_dir [file dirname [info script]]
source $constraints_dir/ports.tcl

# CLOCKS
create_clock -name clk_core -period 1176 [get_ports clk_core]
create_clock -name clk_tap -period 1280 [get_ports clk_tap]
# clk_cfg comes from the same PLL as clk_core at half its rate, with rising edges aligned, so the
# paths between the two are timed.
create_clock -name clk_cfg -period 2352 [get_ports clk_cfg]

set_clock_uncertainty -setup 35.3 [get_clocks clk_core]
set_clock_uncertainty -setup 38.4 [get_clocks clk_tap]
set_clock_uncertainty -setup 70.6 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [all_clocks]

source $constraints_dir/clock_latency.tcl

# MODE
# Functional mode: every clock mux selects its functional clock.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/environment.tcl

source $constraints_dir/fast_ports.tcl

# CLK_CFG INTERFACE
set_input_delay -clock clk_cfg [expr {1175 - $tree_latency}] $axi_inputs
set_output_delay -clock clk_cfg [expr {1175 + $tree_latency}] $axi_outputs

# The scan ports carry the chains once the flow has swapped in scan flops and stitched them.
if {[llength [get_cells -quiet -filter "ref_name =~ SDF*" *]]} {
    source $constraints_dir/scan_ports.tcl
}

source $constraints_dir/crossings.tcl
source $constraints_dir/resets.tcl
