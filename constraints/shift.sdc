set constraints_dir [file dirname [info script]]
source $constraints_dir/ports.tcl

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

source $constraints_dir/clock_latency.tcl

# MODE
# Shift mode: every clock mux passes scan_clk to its domain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The fast clocks keep running, but with scan_en high the clock controllers hold their gates closed
# and their own flops static, so no fast edge reaches a scan flop. Holding the clock ports low shows
# the controllers as they stand in shift.
set_case_analysis 0 [get_ports {clk_core clk_tap}]

source $constraints_dir/environment.tcl

# FUNCTIONAL PORTS
# The tester sets the functional inputs and reads the outputs at the falling edge of scan_clk, half
# a period away from the shift edges. The ports are bounded to half a period and have no hold relation.
set_max_delay 5000 -ignore_clock_latency -from [concat $tap_inputs $event_inputs $axi_inputs]
set_max_delay 5000 -ignore_clock_latency -to [concat $tap_outputs $event_outputs $axi_outputs]
set_false_path -hold -from [concat $tap_inputs $event_inputs $axi_inputs]
set_false_path -hold -to [concat $tap_outputs $event_outputs $axi_outputs]

# The scan ports carry the chains once the flow has swapped in scan flops and stitched them.
if {[llength [get_cells -quiet -filter "ref_name =~ SDF*" *]]} {
    source $constraints_dir/scan_ports.tcl
}

source $constraints_dir/resets.tcl
