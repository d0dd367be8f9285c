source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/fastroute.tcl
source [file join [file dirname [info script]] global_route.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

# EXTRACTED PARASITICS
# One set of extraction rules serves both corners, and each corner reads it.
proc extract_corners { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_violations { label } {
  utl::report "ECO $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

extract_corners $eco_dir/before.spef
report_violations "before repair"

# REPAIR
# Every cell that the repair neither adds nor resizes is locked, so that legalizing moves only
# the new and resized cells.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::report "ECO changed [llength $changed] cells"

# REROUTE
# The wires of every net on a new or resized cell are taken off, and those nets are routed again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set nets $net 1
    }
  }
}
foreach net [dict keys $nets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $eco_dir/eco_route_drc.rpt -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $eco_dir/$::env(DESIGN_NAME)_eco.odb
write_def $eco_dir/$::env(DESIGN_NAME)_eco.def

extract_corners $eco_dir/after.spef
report_violations "after repair"
