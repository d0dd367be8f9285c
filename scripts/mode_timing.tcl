# SETUP
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
source $::env(CHECK_RC_TCL)

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# WORST SLACK PER CLOCK
proc group_slack { group delay } {
  sta::redirect_string_begin
  report_checks -path_group $group -path_delay $delay -group_path_count 1 -format end -digits 1
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {\s([-0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      return $slack
    }
  }
  return ""
}

proc group_tns { group } {
  sta::redirect_string_begin
  report_checks -path_group $group -path_delay max -group_path_count 100000 -slack_max 0 -format end -digits 1
  set text [sta::redirect_string_end]
  set tns 0.0
  foreach line [split $text "\n"] {
    if {[regexp {\s(-[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> slack]} {
      set tns [expr {$tns + $slack}]
    }
  }
  return $tns
}

set mode $::env(CHECK_MODE)
set limit $::env(MODE_WNS_LIMIT)
set failures 0
puts "Timing by clock, mode $mode, slow corner, ps"
puts [format "%-10s %10s %12s %10s" clock setup_wns setup_tns hold_wns]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set setup [group_slack $name max]
  set hold [group_slack $name min]
  if {$setup eq ""} {
    puts [format "%-10s %10s %12s %10s" $name - - -]
    puts "FAIL $name: no setup path found"
    incr failures
    continue
  }
  set tns [group_tns $name]
  puts [format "%-10s %10.1f %12.1f %10s" $name $setup $tns [expr {$hold eq "" ? "-" : $hold}]]
  if {$setup < -$limit} {
    incr failures
  }
}

# Hold before the tree is shown but not judged, because hold cells are added after it.
if {$failures} {
  puts "FAIL mode $mode: $failures clocks miss setup by more than $limit ps"
  exit 1
}
puts "PASS mode $mode: setup within $limit ps of the period on every clock"
