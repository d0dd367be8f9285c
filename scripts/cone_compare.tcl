# INPUTS
set netlist $::env(CONE_NETLIST)
set sdc $::env(CONE_SDC)
set period $::env(CONE_PERIOD)
set spef ""
if { [info exists ::env(CONE_SPEF)] } {
  set spef $::env(CONE_SPEF)
}
foreach file [concat [list $netlist $sdc] $::env(CONE_LIBS) $spef] {
  if { ![file readable $file] } {
    puts "FAIL cone compare: cannot read $file"
    exit 1
  }
}

# DESIGN
# The kit's SIMPLE libraries put timing groups on some output pins, which the timer skips with a
# warning for each.
suppress_msg 1212
foreach lib $::env(CONE_LIBS) {
  read_liberty $lib
}
read_verilog $netlist
link_design bream_ftc

# A routed netlist is timed on its own clock tree and extracted wires. A synthesized one has
# ideal clocks with the planned latency, and no wire delay.
if { $spef ne "" } {
  set ::clock_tree_built 1
}
read_sdc $sdc
if { $spef ne "" } {
  read_spef $spef
  set clocks "propagated clocks, extracted wires"
} else {
  set clocks "ideal clocks, no wires"
}

# The period is given as well, so that a netlist is never reported against another period's
# constraints without notice.
set sdc_period [get_property [get_clocks clk_core] period]
if { abs($sdc_period - $period) > 0.5 } {
  puts "FAIL cone compare: [file tail $sdc] gives clk_core a period of [format %g $sdc_period] ps, not $period ps"
  exit 1
}

# CELL FIGURES
foreach register [all_registers -cells] {
  set is_register([get_full_name $register]) 1
}

proc cell_area { ref } {
  global area_of
  if { ![info exists area_of($ref)] } {
    set area_of($ref) [get_property [lindex [get_lib_cells */$ref] 0] area]
  }
  return $area_of($ref)
}

proc threshold { ref } {
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $ref -> vt] } {
    return [dict get {R RVT L LVT SL SLVT} $vt]
  }
  return ""
}

# Count, area and threshold mix of a set of cells. Macros count as other.
proc cell_mix { names } {
  set counts [dict create RVT 0 LVT 0 SLVT 0 other 0]
  set area 0.0
  foreach name $names {
    set ref [get_property [get_cells $name] ref_name]
    set vt [threshold $ref]
    if { $vt eq "" } {
      set vt other
    }
    dict incr counts $vt
    set area [expr {$area + [cell_area $ref]}]
  }
  return [list [llength $names] $area $counts]
}

proc combinational { cells } {
  global is_register
  set names {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if { ![info exists is_register($name)] } {
      lappend names $name
    }
  }
  return $names
}

proc registers_of { pattern } {
  global is_register
  set registers {}
  foreach cell [get_cells -quiet $pattern] {
    if { [info exists is_register([get_full_name $cell])] } {
      lappend registers $cell
    }
  }
  return $registers
}

proc mix_text { counts } {
  set text "RVT [dict get $counts RVT], LVT [dict get $counts LVT], SLVT [dict get $counts SLVT]"
  if { [dict get $counts other] } {
    append text ", other [dict get $counts other]"
  }
  return $text
}

# CONES
set cones {
  s2_seq_to_s3_entry    {u_scoreboard.s2_seq*}   {u_scoreboard.s3_entry*}
  history1_to_s3_entry  {u_scoreboard.history1*} {u_scoreboard.s3_entry*}
  fmt_free_to_mark_ok   {u_formatter.fmt_free*}  {u_merge.mark_ok*}
}

puts ""
puts "Cones of [file tail $netlist] at clk_core $period ps, SS, $clocks"
set design_worst [lindex [find_timing_paths -path_group clk_core -path_delay max -group_path_count 1] 0]
puts [format "Worst setup slack on clk_core: %+.1f ps, %s to %s" [get_property $design_worst slack] \
  [get_full_name [get_property $design_worst startpoint]] [get_full_name [get_property $design_worst endpoint]]]
set summary {}
foreach {cone start_pattern end_pattern} $cones {
  set starts [registers_of $start_pattern]
  set ends [registers_of $end_pattern]
  if { [llength $starts] == 0 || [llength $ends] == 0 } {
    puts "FAIL cone compare: $cone has [llength $starts] registers at $start_pattern and [llength $ends] at $end_pattern"
    exit 1
  }

  # Worst path
  set path_end [lindex [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1] 0]
  if { $path_end eq "" } {
    puts "FAIL cone compare: no timed path from $start_pattern to $end_pattern"
    exit 1
  }
  set slack [get_property $path_end slack]
  set points [get_property $path_end points]
  set arrival [get_property [lindex $points end] arrival]
  set end_pin [get_full_name [get_property $path_end endpoint]]
  set start_cell [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
  set end_cell [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
  set path_cells {}
  foreach point $points {
    set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
    if { $cell ne $start_cell && $cell ne $end_cell && [lindex $path_cells end] ne $cell } {
      lappend path_cells $cell
    }
  }

  # Launch clock at the start register
  # The path objects give no arrival at clock pins, so it is read from the path's report. A new
  # report frees the path objects of the earlier search, which are not used after it.
  set clock_pin [get_full_name [get_pins -of_objects [get_cells $start_cell] -filter "is_register_clock == 1"]]
  sta::redirect_string_begin
  report_checks -from [get_cells $start_cell] -to [get_pins $end_pin] -path_delay max -format full_clock \
    -fields {fanout} -digits 1
  set text [sta::redirect_string_end]
  set launch ""
  foreach line [split $text "\n"] {
    if { [string first " $clock_pin (" $line] >= 0 && [regexp {([-0-9.]+)\s+[\^v]\s} $line -> time] } {
      set launch $time
      break
    }
  }
  if { $launch eq "" } {
    puts "FAIL cone compare: no launch clock arrival at $clock_pin in the report of the worst path of $cone"
    exit 1
  }
  set delay [expr {$arrival - $launch}]

  set path_refs {}
  set drives [dict create]
  foreach cell $path_cells {
    set ref [get_property [get_cells $cell] ref_name]
    if { [threshold $ref] eq "" || ![regexp {x(p?[0-9]+f?)_ASAP7} $ref -> drive] } {
      puts "FAIL cone compare: cannot read threshold and drive of $ref ($cell) on the worst path of $cone"
      exit 1
    }
    lappend path_refs [regsub {_ASAP7_75t_} $ref _]
    dict incr drives x$drive
  }
  lassign [cell_mix $path_cells] depth - path_vt
  set drive_text {}
  foreach drive [lsort -dictionary [dict keys $drives]] {
    lappend drive_text "$drive [dict get $drives $drive]"
  }

  # Fan-in of the end registers, back to registers and ports, and its part that the start
  # registers reach
  set end_pins [get_pins -of_objects $ends -filter "name == D"]
  set start_pins [get_pins -of_objects $starts -filter "direction == output"]
  set fanin [combinational [get_fanin -to $end_pins -only_cells]]
  foreach name [combinational [get_fanout -from $start_pins -only_cells]] {
    set reached($name) 1
  }
  set between {}
  foreach name $fanin {
    if { [info exists reached($name)] } {
      lappend between $name
    }
  }
  array unset reached
  lassign [cell_mix $fanin] fanin_count fanin_area fanin_vt
  lassign [cell_mix $between] between_count between_area between_vt

  puts ""
  puts "Cone $cone: [llength $starts] registers at $start_pattern to [llength $ends] at $end_pattern"
  puts "  worst path        $start_cell to $end_cell"
  puts [format "  path delay        %.1f ps (arrival %.1f, launch clock %.1f)" $delay $arrival $launch]
  puts [format "  slack             %+.1f ps" $slack]
  puts "  logic depth       $depth cells"
  puts "  path thresholds   [mix_text $path_vt]"
  puts "  path drives       [join $drive_text {, }]"
  puts "  path cells        [join $path_refs { }]"
  puts [format "  cone              %d cells, %.2f um2, %s" $between_count $between_area [mix_text $between_vt]]
  puts [format "  fan-in of ends    %d cells, %.2f um2, %s" $fanin_count $fanin_area [mix_text $fanin_vt]]
  puts ""
  puts [string trimright $text]
  lappend summary [format "%-22s %8.1f %8.1f %6d %-16s %-28s %6d %9.2f %-16s" $cone $delay $slack $depth \
    [join [dict values [dict remove $path_vt other]] /] [join $drive_text { }] \
    $between_count $between_area [join [dict values [dict remove $between_vt other]] /]]
}

# SUMMARY
puts ""
puts "Summary at $period ps (delay and slack in ps, thresholds as RVT/LVT/SLVT, area in um2)"
puts [format "%-22s %8s %8s %6s %-16s %-28s %6s %9s %-16s" cone delay slack depth path_vt path_drives \
  cone_cells cone_area cone_vt]
foreach line $summary {
  puts $line
}
puts ""
puts "PASS cone compare: [llength $summary] cones of [file tail $netlist] reported"
exit 0
