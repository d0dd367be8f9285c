# CLK_TAP INTERFACE
set_input_delay -clock clk_tap -max [expr {510 - $tree_latency}] $tap_inputs
set_input_delay -clock clk_tap -min [expr {60 - $tree_latency}] $tap_inputs
set_output_delay -clock clk_tap [expr {575 + $tree_latency}] $tap_outputs

# CLK_CORE INTERFACE
set_input_delay -clock clk_core [expr {470 - $tree_latency}] $event_inputs
set_output_delay -clock clk_core [expr {530 + $tree_latency}] $event_outputs
