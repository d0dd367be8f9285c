# CLK_TAP AND CLK_CORE
# The two clocks are asynchronous, and every path between them is a crossing: the Gray pointers
# and clear handshake flags into their two-flop synchronizers, the FIFO type words that are read
# only behind the synchronized write pointer, and the lockup latches where a stitched chain changes
# tree. One core period bounds them all and keeps the bits of each Gray word within one step of
# each other at the first stage.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_tap] -to [get_clocks clk_core]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tap]

# Asynchronous clocks have no hold relation. The synchronizers and the pointer qualification make
# the crossings safe.
set_false_path -hold -from [get_clocks clk_tap] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tap]
