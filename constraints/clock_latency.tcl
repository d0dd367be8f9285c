# Until the tree is built, the clocks carry its planned insertion delay as ideal latency. The timer
# adds that latency at the ports too, so the port delays take it off again and still count from
# the clock at its pin.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set tree_latency 0
    set_propagated_clock [all_clocks]
} else {
    set tree_latency 300
    set_clock_latency $tree_latency [all_clocks]
}
