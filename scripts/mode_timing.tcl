# SETUP
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# A database with its clock trees built is timed with propagated clocks.
if {[info exists ::env(MODE_CLOCK_TREE_BUILT)] && $::env(MODE_CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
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

# WORST PATHS
# Listed where MODE_PATH_COUNT is given, not judged: the slack, the registers at both ends and
# the distance between them.
if {[info exists ::env(MODE_PATH_COUNT)] && $::env(MODE_PATH_COUNT) > 0} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts "Worst setup paths, mode $mode, ps and um"
  puts [format "%8s %7s  %-44s %-44s" slack distance startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $::env(MODE_PATH_COUNT) -sort_by_slack] {
    set places {}
    set names {}
    foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
      # A port's pin gives the cells on its net, so a port is named and given no place.
      if {[get_property $pin is_port]} {
        set instance {}
      } else {
        set instance [get_cells -quiet -of_objects $pin]
      }
      if {[llength $instance] == 0} {
        lappend names [get_full_name $pin]
        lappend places {}
        continue
      }
      lappend names [get_full_name $instance]
      set location [[sta::sta_to_db_inst $instance] getLocation]
      lappend places [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    }
    set distance -
    if {[llength [lindex $places 0]] == 2 && [llength [lindex $places 1]] == 2} {
      lassign [lindex $places 0] x1 y1
      lassign [lindex $places 1] x2 y2
      set distance [format %.1f [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
    }
    puts [format "%8.1f %7s  %-44s %-44s" [get_property $path_end slack] $distance {*}$names]
  }
}

# Hold before the tree is shown but not judged, because hold cells are added after it.
if {$failures} {
  puts "FAIL mode $mode: $failures clocks miss setup by more than $limit ps"
  exit 1
}
puts "PASS mode $mode: setup within $limit ps of the period on every clock"
