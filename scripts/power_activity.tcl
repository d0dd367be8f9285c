proc fail { message } {
  puts "FAIL power: $message"
  exit 1
}

foreach name {POWER_NETLIST POWER_SPEF POWER_ACTIVITY POWER_SDC} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    fail "no readable file in $name ('[expr {[info exists ::env($name)] ? $::env($name) : ""}]')"
  }
}
set scope $::env(POWER_SCOPE)
set macro_estimate $::env(POWER_SRAM_ESTIMATE_MW)
set least_annotated $::env(POWER_ANNOTATED_PCT)

# DESIGN
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design bream_ftc

# CONSTRAINTS AND PARASITICS
# The functional mode's clocks, propagated through the built trees, and its port loads, which are
# set before the parasitics are read.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# A driver whose net has no load (an unused adder carry or read data bit, or an input port that
# nothing reads) has no parasitics in the file and switches nothing, so it is passed over. So is a
# tie cell's output, whose net never switches: the placement's estimates leave those nets out.
proc constant_driver { pin } {
  set lib_cell [get_property [get_cells -of_objects $pin] liberty_cell]
  set port [$lib_cell find_liberty_port [get_property $pin lib_pin_name]]
  if { $port eq "NULL" } {
    fail "no Liberty port for [get_full_name $pin]"
  }
  return [expr {[$port function] in {0 1}}]
}
set tie_drivers 0
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation] } {
  fail "no parasitic annotation report"
}
set unannotated_drivers {}
foreach line [split $annotation "\n"] {
  if { [regexp {^\s+(\S+)\s*$} $line -> name] } {
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if { ![llength $pin] } {
      set pin [get_pins -quiet $name]
    }
    if { [llength $pin] } {
      set net [get_nets -quiet -of_objects $pin]
    } elseif { [llength [get_ports -quiet $name]] } {
      # An input port drives the net of its own name.
      set net [get_nets -quiet $name]
    } else {
      fail "unannotated driver $name not found"
    }
    if { [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } {
      if { [llength $pin] && [constant_driver $pin] } {
        incr tie_drivers
      } else {
        lappend unannotated_drivers $name
      }
    }
  } elseif { ![regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} [string trim $line]] \
      && [string trim $line] ne "" } {
    fail "parasitic annotation line not parsed: '$line'"
  }
}
if { [llength $unannotated_drivers] } {
  fail "[llength $unannotated_drivers] drivers of loaded nets without parasitics, first [lindex $unannotated_drivers 0]"
}
if { $tie_drivers } {
  puts "tie cell nets without parasitics, passed over: $tie_drivers"
}

# ACTIVITY
# The simulator's dump of the routed netlist under the testbench. Every pin that the dump does
# not reach would otherwise take the timer's default activity, so the share of annotated pins
# is held to a floor.
if { [string match "*.saif" $::env(POWER_ACTIVITY)] } {
  read_saif -scope $scope $::env(POWER_ACTIVITY)
} else {
  read_vcd -scope $scope $::env(POWER_ACTIVITY)
}
sta::redirect_string_begin
report_activity_annotation
set activity_report [sta::redirect_string_end]
puts $activity_report
set annotated 0
set unannotated ""
foreach line [split $activity_report "\n"] {
  if { [regexp {^\s*$} $line] || [regexp {^-+$} [string trim $line]] } {
    continue
  }
  if { [regexp {^\s*(vcd|saif)\s+(\d+)\s*$} $line -> kind count] } {
    set annotated $count
  } elseif { [regexp {^\s*unannotated\s+(\d+)\s*$} $line -> count] } {
    set unannotated $count
  } elseif { [regexp {^\s*(Annotated|user|constant|clock|input|default|propagated)\b} $line] } {
    continue
  } else {
    fail "activity annotation line not parsed: '$line'"
  }
}
if { $unannotated eq "" } {
  fail "no count of unannotated pins in the activity report"
}
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]

# Clock pins of the register files must come from the dump, not from a default.
set macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"]
if { ![llength $macros] } {
  fail "no register file in the netlist"
}

# POWER
# One instance report gives each group; the register files' clock pins are then set quiet in
# turn, so that the drop in their power is the share of that pin kind.
proc group_power { } {
  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  set groups {}
  foreach line [split $text "\n"] {
    set trimmed [string trim $line]
    if { $trimmed eq "" || [regexp {^-+$} $trimmed] || [regexp {^Group\s+Internal} $trimmed] \
        || [regexp {^Power\s+Power} $trimmed] || [regexp {^\(Watts\)} $trimmed] || [regexp {^Corner} $trimmed] } {
      continue
    }
    if { [regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%?\s*$} \
        $trimmed -> group internal switching leakage total] } {
      dict set groups $group [list $internal $switching $leakage $total]
    } elseif { [regexp {^\S+%\s+\S+%\s+\S+%\s*$} $trimmed] } {
      continue
    } else {
      fail "power report line not parsed: '$line'"
    }
  }
  foreach group {Sequential Combinational Clock Macro Total} {
    if { ![dict exists $groups $group] } {
      fail "no $group row in the power report"
    }
  }
  return $groups
}

proc macro_pins { macros name } {
  set pins {}
  foreach inst $macros {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if { [llength $pin] } {
      lappend pins $pin
    }
  }
  return $pins
}

set groups [group_power]
set macro_total [lindex [dict get $groups Macro] 3]
set macro_leakage [lindex [dict get $groups Macro] 2]
set share {}
foreach pin_kind {rclk wclk} {
  set pins [macro_pins $macros $pin_kind]
  if { [llength $pins] != [llength $macros] } {
    fail "[llength $pins] $pin_kind pins on [llength $macros] register files"
  }
  foreach pin $pins {
    set density [get_property $pin activity]
    if { [lindex $density 2] ni {vcd saif} } {
      fail "[get_full_name $pin] takes its activity from '[lindex $density 2]', not from the dump"
    }
  }
  set_power_activity -pins $pins -activity 0 -duty 0
  set quiet [group_power]
  dict set share $pin_kind [expr {$macro_total - [lindex [dict get $quiet Macro] 3]}]
  unset_power_activity -pins $pins
}
set macro_other [expr {$macro_total - [dict get $share rclk] - [dict get $share wclk] - $macro_leakage}]

# REPORT
set estimate [expr {[llength $macros] * $macro_estimate * 1e-3}]
set total [expr {[lindex [dict get $groups Total] 3] + $estimate}]
proc mw { watts } {
  return [format "%8.2f" [expr {$watts * 1e3}]]
}
puts ""
puts "Power at TT, activity from [file tail $::env(POWER_ACTIVITY)] ([format %.1f $annotated_pct]% of pins annotated)"
puts [format "%-52s %8s" Part mW]
puts [format "%-52s %s" "SRAMs, specification's estimate ([llength $macros] x $macro_estimate mW)" [mw $estimate]]
puts [format "%-52s %s" "SRAMs, Liberty, read clock pins" [mw [dict get $share rclk]]]
puts [format "%-52s %s" "SRAMs, Liberty, write clock pins" [mw [dict get $share wclk]]]
puts [format "%-52s %s" "SRAMs, Liberty, other pins and outputs" [mw $macro_other]]
puts [format "%-52s %s" "SRAMs, Liberty, leakage" [mw $macro_leakage]]
puts [format "%-52s %s" "registers" [mw [lindex [dict get $groups Sequential] 3]]]
puts [format "%-52s %s" "clock network" [mw [lindex [dict get $groups Clock] 3]]]
puts [format "%-52s %s" "combinational" [mw [lindex [dict get $groups Combinational] 3]]]
if { [dict exists $groups Pad] } {
  puts [format "%-52s %s" "pads" [mw [lindex [dict get $groups Pad] 3]]]
}
puts [format "%-52s %s" "total" [mw $total]]

if { $annotated_pct < $least_annotated } {
  fail [format "%.1f%% of pins annotated from the dump, at least %s%% needed" $annotated_pct $least_annotated]
}
puts [format "PASS power: %.2f mW at TT" [expr {$total * 1e3}]]
exit 0
