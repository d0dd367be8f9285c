# RESET PORTS
# Each reset port is asynchronous and reaches its domain's flops through the reset logic. The
# bound of one functional period of that domain lets every flop take the assertion on the same edge.
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 1280 -ignore_clock_latency -from [get_ports tap_rst_n]
set_max_delay 2352 -ignore_clock_latency -from [get_ports cfg_rst_n]

# The reset ports have no clock, so they have no hold relation to any edge.
set_false_path -hold -from $reset_inputs
