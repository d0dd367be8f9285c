# A probe of the global route's overflow on a saved tree database, with the flow's layers and
# adjustments. After the flow's own route it routes once more with one cause taken away:
#   ndr     the clock nets' non-default rules removed (double spacing on the root nets)
#   clocks  the clock nets allowed down to the lowest signal layer
# Nothing is written back to the database.
foreach lib $::env(GRT_PROBE_LIBS) {
  read_liberty $lib
}
read_db $::env(GRT_PROBE_DB)
read_sdc $::env(GRT_PROBE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set rule_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    lappend rule_nets $net
  }
}
puts "GRT PROBE nets with a non-default rule: [llength $rule_nets]"
puts "GRT PROBE route: as the flow"
global_route -congestion_iterations 30 -verbose -congestion_report_file $::env(GRT_PROBE_DIR)/flow.rpt

switch $::env(GRT_PROBE_CASE) {
  ndr {
    foreach net $rule_nets {
      $net setNonDefaultRule NULL
    }
  }
  clocks {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  default {
    error "GRT PROBE: no case $::env(GRT_PROBE_CASE)"
  }
}
puts "GRT PROBE route: $::env(GRT_PROBE_CASE)"
global_route -congestion_iterations 30 -verbose -congestion_report_file $::env(GRT_PROBE_DIR)/$::env(GRT_PROBE_CASE).rpt
