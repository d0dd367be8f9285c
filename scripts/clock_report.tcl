source [file join [file dirname [info script]] .. flow scan_util.tcl]
source [file join [file dirname [info script]] .. flow clock_util.tcl]

# DESIGN
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# CONSTRAINTS
# The mode's own constraints run with propagated clocks and without their on-chip variation
# derates, because the targets apply to the nominal slow-corner tree.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# PARASITICS
if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne "" } {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted"
} else {
  source $::env(CHECK_RC_TCL)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set mode $::env(CHECK_MODE)

# SINKS BY CLOCK
# A sink is a register or latch clock pin, or a register file clock pin, and its arrival is the
# late one at the rising edge. Flops clocked straight from the clock port belong to a clock
# controller and are listed apart, because they only feed the clock gate's enable and stay
# outside every tree.
set sink_pins [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if { [get_property $pin is_clock] } {
        lappend sink_pins $pin
      }
    }
  }
}

set sink_pins [lsort -unique $sink_pins]

set clock_names {}
foreach name {clk_core clk_tap clk_cfg scan_clk} {
  if { [llength [get_clocks -quiet $name]] } {
    lappend clock_names $name
    set arrival_of($name) {}
    set controllers($name) {}
    set macros($name) 0
    set untreed($name) 0
  }
}

# REACH
# Manhattan distance in um from a tree's root cell to a sink's cell.
proc root_distance { root inst } {
  set block [ord::get_db_block]
  if { ![info exists ::root_center($root)] } {
    set root_inst [$block findInst [lindex $root 1]]
    if { [lindex $root 0] ne "cell" || $root_inst eq "NULL" } {
      set ::root_center($root) ""
    } else {
      set root_box [$root_inst getBBox]
      set ::root_center($root) [list [expr {([$root_box xMin] + [$root_box xMax]) / 2}] \
        [expr {([$root_box yMin] + [$root_box yMax]) / 2}]]
    }
  }
  if { $::root_center($root) eq "" } {
    return 0.0
  }
  lassign $::root_center($root) x y
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set sink_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set sink_y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {(abs($sink_x - $x) + abs($sink_y - $y)) / double($dbu)}]
}

# FUNCTIONAL CLOCK GATES
# A clock gate between a sink and its tree root is a functional gate. The controllers' own gates
# sit above the clock muxes, which are the roots, so the walk never meets them.
proc functional_gate { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] } {
      return ""
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
        break
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    if { [regexp {^ICG} [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    set iterm [clock_path_input $driver]
    if { $iterm eq "NULL" } {
      return ""
    }
  }
  return ""
}

set expected_gates [expr {[info exists ::env(CLOCK_GATES)] ? $::env(CLOCK_GATES) : 0}]
set expected_gated_macro_pins [expr {[info exists ::env(CLOCK_GATED_SRAM_PINS)] ? $::env(CLOCK_GATED_SRAM_PINS) : 0}]
set gate_names {}
set unclocked {}
foreach clock $clock_names {
  set gated_arrivals($clock) {}
  set gated_macros($clock) 0
  set ungated_arrivals($clock) {}
}

# Roots are looked up once per clock net, because an unbuffered net has thousands of pins.
foreach pin $sink_pins {
  set clocks [get_full_name [get_property $pin clocks]]
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if { [string match "ICG*" [$master getName]] } {
    continue
  }
  set net [$iterm getNet]
  if { ![info exists gate_of($net)] } {
    set gate_of($net) [functional_gate $iterm]
    if { $gate_of($net) ne "" && [lsearch -exact $gate_names $gate_of($net)] < 0 } {
      lappend gate_names $gate_of($net)
    }
  }

  # The timer passes no edge through a gate whose enable or test enable it takes as constant,
  # so a gated sink without a clock is a finding, not a sink to skip.
  if { ![llength $clocks] } {
    if { $gate_of($net) ne "" } {
      lappend unclocked "[get_full_name $pin] behind $gate_of($net)"
    }
    continue
  }
  if { ![info exists root_of($net)] } {
    set root_of($net) [clock_root $iterm]
    set direct_of($net) 0
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] && "cell [[$candidate getInst] getName]" eq $root_of($net) } {
        set direct_of($net) 1
      }
    }
  }

  set arrival [get_property $pin arrival_max_rise]
  foreach clock $clocks {
    if { ![info exists arrival_of($clock)] } {
      continue
    }
    if { [string match "port *" $root_of($net)] } {
      lappend controllers($clock) $arrival
      continue
    }
    lappend arrival_of($clock) $arrival
    if { $gate_of($net) ne "" } {
      lappend gated_arrivals($clock) $arrival
      incr gated_macros($clock) [$master isBlock]
    } else {
      lappend ungated_arrivals($clock) $arrival
    }
    set reach [root_distance $root_of($net) [$iterm getInst]]
    if { ![info exists farthest($clock)] || $reach > [lindex $farthest($clock) 0] } {
      set farthest($clock) [list $reach $root_of($net) [[$iterm getInst] getName]]
    }
    incr macros($clock) [$master isBlock]

    # A sink driven by its root cell itself has no tree above it.
    incr untreed($clock) $direct_of($net)
  }
}
foreach clock $clock_names {
  set sinks($clock) [llength $arrival_of($clock)]
}

# REPORT
proc summary { values } {
  set count [llength $values]
  if { $count == 0 } {
    return {- - - -}
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low [expr {$total / $count}] $high [expr {$high - $low}]]
}

proc row { name count macro_count values tree } {
  lassign [summary $values] low mean high skew
  if { $low eq "-" } {
    puts [format "%-18s %6d %6d %8s %8s %8s %8s  %s" $name $count $macro_count - - - - $tree]
  } else {
    puts [format "%-18s %6d %6d %8.1f %8.1f %8.1f %8.1f  %s" $name $count $macro_count $low $mean $high $skew $tree]
  }
}

proc tree_state { clock } {
  return [expr {$::untreed($clock) == $::sinks($clock) ? "none" : "built"}]
}

puts ""
puts "Clock insertion and skew, mode $mode, $::env(CHECK_CORNER) corner, parasitics from $parasitics (ps)"
puts [format "%-18s %6s %6s %8s %8s %8s %8s  %s" Domain Sinks SRAM Min Mean Max Skew Tree]
foreach clock $clock_names {
  row $clock $sinks($clock) $macros($clock) $arrival_of($clock) [tree_state $clock]
}

# Paths between clk_core and clk_cfg are timed in one core period, so the two trees are
# held to one skew target together.
set pair {clk_core clk_cfg}
set pair_arrivals {}
set pair_present 1
foreach clock $pair {
  if { [lsearch -exact $clock_names $clock] < 0 } {
    set pair_present 0
  } else {
    set pair_arrivals [concat $pair_arrivals $arrival_of($clock)]
  }
}
if { $pair_present } {
  row [join $pair +] [expr {$sinks(clk_core) + $sinks(clk_cfg)}] \
    [expr {$macros(clk_core) + $macros(clk_cfg)}] $pair_arrivals ""
}

if { [llength $gate_names] || $expected_gates } {
  puts ""
  puts "Sinks behind the [llength $gate_names] functional clock gates, and the others"
  puts [format "%-18s %6s %6s %8s %8s %8s %8s" Domain Sinks SRAM Min Mean Max Skew]
  foreach clock $clock_names {
    row "$clock gated" [llength $gated_arrivals($clock)] $gated_macros($clock) $gated_arrivals($clock) ""
    row "$clock ungated" [llength $ungated_arrivals($clock)] [expr {$macros($clock) - $gated_macros($clock)}] \
      $ungated_arrivals($clock) ""
  }
}

# SRAM CLOCK LEAD
# Each register file clock pin should rise a little ahead of the registers of its own tree that
# drive the macro's inputs: the lead is their mean arrival less the pin's.
set lead_limits [expr {[info exists ::env(CLOCK_SRAM_LEAD)] ? $::env(CLOCK_SRAM_LEAD) : ""}]
set leads {}
if { [llength $lead_limits] == 2 } {
  lassign $lead_limits lead_low lead_high
  puts ""
  puts "SRAM clock lead over the registers that drive the macro (ps, limits $lead_low to $lead_high)"
  puts [format "%-46s %-50s %8s %8s %8s %6s" Pin Gate Arrival Drivers Lead Flops]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set clock_pins {}
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { [get_property $pin is_clock] } {
        lappend clock_pins $iterm
      } else {
        lappend inputs $pin
      }
    }
    set fanin [get_fanin -to $inputs -startpoints_only -only_cells -flat]
    foreach clock_pin $clock_pins {
      set name "[$inst getName]/[[$clock_pin getMTerm] getName]"
      set root [clock_root $clock_pin]
      set arrivals {}
      # The drivers are matched through their pins, because escaped names differ between the
      # timer and the database.
      foreach cell $fanin {
        foreach pin [get_pins -quiet -of_objects $cell] {
          set driver_pin [sta::sta_to_db_pin $pin]
          if { $driver_pin eq "NULL" || [[$driver_pin getMTerm] getName] ne "CLK" } {
            continue
          }
          if { [is_register [$driver_pin getInst]] && [clock_root $driver_pin] eq $root } {
            set value [get_property $pin arrival_max_rise]
            if { [string is double -strict $value] && abs($value) < 1e6 } {
              lappend arrivals $value
            }
          }
        }
      }
      set arrival [get_property [sta::find_pin $name] arrival_max_rise]
      set gate [functional_gate $clock_pin]
      if { ![llength $arrivals] || ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
        lappend leads [list $name "" [llength $arrivals]]
        puts [format "%-46s %-50s %8s %8s %8s %6d" $name [expr {$gate eq "" ? "-" : $gate}] - - - [llength $arrivals]]
        continue
      }
      lassign [summary $arrivals] low mean high spread
      set lead [expr {$mean - $arrival}]
      lappend leads [list $name $lead [llength $arrivals]]
      puts [format "%-46s %-50s %8.1f %8.1f %8.1f %6d" $name [expr {$gate eq "" ? "-" : $gate}] $arrival $mean $lead \
        [llength $arrivals]]
    }
  }
}

puts ""
puts "Clock controller flops, off the trees"
foreach clock $clock_names {
  if { [llength $controllers($clock)] } {
    row $clock [llength $controllers($clock)] 0 $controllers($clock) ""
  }
}

puts ""
puts "Farthest sink from its tree root (Manhattan, um)"
foreach clock $clock_names {
  if { [info exists farthest($clock)] } {
    lassign $farthest($clock) reach root sink
    puts [format "%-18s %8.1f  from %s to %s" $clock $reach [lindex $root 1] $sink]
  }
}

# LIMITS
puts ""
set failures {}
foreach clock $clock_names {
  if { $sinks($clock) == 0 } {
    lappend failures "$clock reaches no sink"
    continue
  }
  if { [tree_state $clock] eq "none" } {
    lappend failures "$clock has no clock tree yet, so the figures are those of a placed database"
  }
  lassign [summary $arrival_of($clock)] low mean high skew
  if { $high > $insertion_limit } {
    lappend failures [format "%s insertion %.1f ps over %s ps" $clock $high $insertion_limit]
  }
  if { $skew > $skew_limit } {
    lappend failures [format "%s skew %.1f ps over %s ps" $clock $skew $skew_limit]
  }
}
if { $pair_present } {
  lassign [summary $pair_arrivals] low mean high skew
  if { $skew > $skew_limit } {
    lappend failures [format "%s skew %.1f ps over %s ps" [join $pair +] $skew $skew_limit]
  }
}

if { [llength $gate_names] != $expected_gates } {
  lappend failures "[llength $gate_names] functional clock gates with sinks, $expected_gates expected"
}
set gated_macro_pins 0
foreach clock $clock_names {
  incr gated_macro_pins $gated_macros($clock)
}
if { $gated_macro_pins != $expected_gated_macro_pins } {
  lappend failures "$gated_macro_pins SRAM clock pins behind functional gates, $expected_gated_macro_pins expected"
}
if { [llength $unclocked] } {
  lappend failures "[llength $unclocked] sinks behind functional gates without a clock, first [lindex $unclocked 0]"
}
if { [llength $lead_limits] == 2 } {
  if { ![llength $leads] } {
    lappend failures "no SRAM clock pin for the lead"
  }
  foreach item $leads {
    lassign $item name lead count
    if { $lead eq "" } {
      lappend failures "$name: no lead, $count driving registers of its tree with an arrival"
    } elseif { $lead < $lead_low || $lead > $lead_high } {
      lappend failures [format "%s lead %.1f ps outside %s to %s ps" $name $lead $lead_low $lead_high]
    }
  }
} elseif { [llength $lead_limits] } {
  lappend failures "SRAM lead limits '$lead_limits' are not a low and a high value"
}

foreach failure $failures {
  puts "  $failure"
}
if { [llength $failures] } {
  puts "FAIL clock report ($mode): [llength $failures] limits missed"
  exit 1
}
puts "PASS clock report ($mode): insertion within $insertion_limit ps, skew within $skew_limit ps"
exit 0
