# SCAN PORTS
# The tester drives scan_in and strobes scan_out at the falling edge of scan_clk, half a period
# away from the edges that launch and capture the chains. The ports are bounded to half a period
# and have no hold relation.
set_max_delay 5000 -ignore_clock_latency -from $scan_inputs
set_max_delay 5000 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -from $scan_inputs
set_false_path -hold -to $scan_outputs
