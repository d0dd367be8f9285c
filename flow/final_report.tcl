source [file join [file dirname [info script]] clock_util.tcl]
source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_clock_targets.rpt w]

# PARASITICS BY CORNER
# The flow reads the extracted parasitics for one corner only, which leaves fast-corner hold a
# few picoseconds off.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# SLACK BY CLOCK
puts $report "clock      corner  check  worst_ps  failing  tns_ps"
foreach corner {slow fast} {
  foreach clock [all_clocks] {
    foreach delay {max min} {
      set name [get_name $clock]
      set worst [find_timing_paths -path_group $name -corner $corner -path_delay $delay -group_path_count 1]
      set failing [find_timing_paths -path_group $name -corner $corner -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set tns 0.0
      foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
      }
      set worst_slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
      puts $report [format "%-10s %-7s %-6s %8s  %7d  %6.1f" $name $corner \
        [expr {$delay eq "max" ? "setup" : "hold"}] $worst_slack [llength $failing] $tns]
    }
  }
}

# CLOCK TREES
# Arrivals are taken without the on-chip variation derates and with test_mode low, so that each
# register sees its functional clock alone.
unset_timing_derate
set_case_analysis 0 [get_ports test_mode]
puts $report "\ntree                                  corner  registers  min_ps  mean_ps  max_ps"
foreach net_name {u_clocking.u_core_clock_mux.clk_out u_clocking.u_tap_clock_mux.clk_out
                  u_clocking.u_cfg_clock_mux.clk_out} {
  set sinks [dict get [clock_tree_below [net_driver [$block findNet $net_name]]] sinks]
  foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
    set arrivals {}
    foreach sink $sinks {
      lappend arrivals [get_property [sta_pin $sink] $property]
    }
    set arrivals [lsort -real $arrivals]
    puts $report [format "%-37s %-7s %9d  %6.1f  %7.1f  %6.1f" $net_name $corner [llength $arrivals] \
      [lindex $arrivals 0] [mean $arrivals] [lindex $arrivals end]]
  }
}

# REGISTER FILE CLOCKS AGAINST THEIR DRIVERS
puts $report "\nregister file clock pin                         lead_ps  drivers"
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pins {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    if { [get_property [sta_pin $iterm] is_clock] } {
      lappend clock_pins $iterm
    } else {
      lappend inputs [sta_pin $iterm]
    }
  }
  set fanin [get_fanin -to $inputs -startpoints_only -only_cells -flat]
  foreach clock_pin $clock_pins {
    set root [clock_root $clock_pin]
    set arrivals {}
    foreach cell $fanin {
      set driver [$block findInst [get_full_name $cell]]
      if { $driver ne "NULL" && [is_register $driver] && [clock_root [$driver findITerm CLK]] eq $root } {
        lappend arrivals [late_arrival [$driver findITerm CLK]]
      }
    }
    set lead [expr {[mean $arrivals] - [late_arrival $clock_pin]}]
    puts $report [format "%-47s %7.1f  %7d" "[$inst getName]/[[$clock_pin getMTerm] getName]" \
      $lead [llength $arrivals]]
  }
}
unset_case_analysis [get_ports test_mode]
close $report
