set constraints_dir [file dirname [info script]]
source $constraints_dir/ports.tcl

# CLOCKS
# Each clock controller passes two pulses of its fast clock, so both fast domains capture at their
# functional period.
create_clock -name clk_core -period 1176 [get_ports clk_core]
create_clock -name clk_tap -period 1280 [get_ports clk_tap]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 35.3 [get_clocks clk_core]
set_clock_uncertainty -setup 38.4 [get_clocks clk_tap]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [all_clocks]

source $constraints_dir/clock_latency.tcl

# MODE
# Capture mode: the fast domains take their controllers' pulses and the clk_cfg domain takes scan_clk.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/environment.tcl

source $constraints_dir/fast_ports.tcl

# AXI4-LITE PORTS
# In capture the register interface belongs to the scan_clk domain. The tester sets its inputs and
# reads its outputs at the falling edge of scan_clk, half a period away from the capture edge. The
# ports are bounded to half a period and have no hold relation.
set_max_delay 5000 -ignore_clock_latency -from $axi_inputs
set_max_delay 5000 -ignore_clock_latency -to $axi_outputs
set_false_path -hold -from $axi_inputs
set_false_path -hold -to $axi_outputs

# The scan ports carry the chains once the flow has swapped in scan flops and stitched them.
if {[llength [get_cells -quiet -filter "ref_name =~ SDF*" *]]} {
    source $constraints_dir/scan_ports.tcl
}

source $constraints_dir/crossings.tcl

# CLK_CFG DOMAIN AND CLK_CORE
# In capture the clk_cfg domain runs on scan_clk, which the tester pulses apart from the fast
# pulses. These paths keep the one core period that they have in functional mode.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_core]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks scan_clk]
# The tester never pulses scan_clk together with a fast clock, so these paths have no hold relation.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks scan_clk]

source $constraints_dir/resets.tcl
