source [file join [file dirname [info script]] .. flow scan_util.tcl]

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if { $spef eq "" || ![file readable $spef] } {
  puts "Gating $mode $corner"
  puts "FAIL gating table: $mode at $corner, no parasitics at '$spef'"
  exit 1
}

# DESIGN
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# CONSTRAINTS
# The mode's constraints with propagated clocks and their own derates, as the mode is signed off.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# FUNCTIONAL GATES
# A gate whose clock comes from a tree root cell is functional. The controllers' gates take
# their clock from a port.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^ICG} [[$inst getMaster] getName]] && [regexp {^cell } [clock_root [$inst findITerm CLK]]] } {
    lappend gates [$inst getName]
  }
}

# The enable must settle before the gate's own clock rises, which the cell's setup and hold
# checks at ENA against CLK measure. A pin with no check gives no slack.
proc slack_of { pin figure } {
  set value [get_property $pin $figure]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    return ""
  }
  return $value
}

# A case file can change the timing here, after the gates are found.
if { [info exists ::env(GATING_CASE_TCL)] && $::env(GATING_CASE_TCL) ne "" } {
  source $::env(GATING_CASE_TCL)
}

set timed 0
set worst_setup ""
set worst_hold ""
foreach gate $gates {
  set pin [sta::find_pin $gate/ENA]
  set setup [slack_of $pin slack_max]
  set hold [slack_of $pin slack_min]
  if { $setup eq "" || $hold eq "" } {
    continue
  }
  incr timed
  if { $worst_setup eq "" || $setup < [lindex $worst_setup 0] } {
    set worst_setup [list $setup $gate]
  }
  if { $worst_hold eq "" || $hold < [lindex $worst_hold 0] } {
    set worst_hold [list $hold $gate]
  }
}

# WORST PATHS
foreach {figure worst} [list max $worst_setup min $worst_hold] {
  if { $worst ne "" } {
    report_checks -to [lindex $worst 1]/ENA -path_delay $figure -format full_clock_expanded -digits 1
  }
}

# REPORT
# One row of the table, for the make target to gather.
proc cell { worst } {
  return [expr {$worst eq "" ? [list - -] : [list [format %.1f [lindex $worst 0]] [lindex $worst 1]]}]
}
lassign [cell $worst_setup] setup_slack setup_gate
lassign [cell $worst_hold] hold_slack hold_gate
puts ""
puts [format "Gating %-8s %-6s %6d %6d %8s %-40s %8s %s" $mode $corner [llength $gates] $timed \
  $setup_slack $setup_gate $hold_slack $hold_gate]

set failures {}
set expected [expr {[info exists ::env(GATING_GATES)] ? $::env(GATING_GATES) : 0}]
if { [llength $gates] != $expected } {
  lappend failures "[llength $gates] functional clock gates, $expected expected"
}
if { $::env(GATING_UNTIMED_OK) ne "1" && $timed != [llength $gates] } {
  lappend failures "[expr {[llength $gates] - $timed}] gates without a setup and hold check at ENA"
}
if { $setup_slack ne "-" && $setup_slack < 0 } {
  lappend failures "setup $setup_slack ps at $setup_gate/ENA"
}
if { $hold_slack ne "-" && $hold_slack < 0 } {
  lappend failures "hold $hold_slack ps at $hold_gate/ENA"
}
foreach failure $failures {
  puts "  $failure"
}
if { [llength $failures] } {
  puts "FAIL gating table: $mode at $corner, [llength $failures] [expr {[llength $failures] == 1 ? "item" : "items"}]"
  exit 1
}
puts "PASS gating table: $mode at $corner"
exit 0
