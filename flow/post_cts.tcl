source [file join [file dirname [info script]] clock_util.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS AFTER THE TREE
# Port delays now count from the clock at its pin, through the built tree.
set ::clock_tree_built 1
unset_clock_latency [all_clocks]
source $::env(BREAM_SDC_FILE)
estimate_parasitics -placement

# SCAN CLOCK
# The tree builder balances scan_clk at the three clock muxes against trees that are not balanced
# yet, and so delays the configuration branch. Its buffers come out, and one buffer at the port
# drives the three muxes, so that they see scan_clk together and shift and capture keep the
# balance that the trees have in functional mode.
set scan_buffers {}
set frontier [list [[$block findBTerm scan_clk] getNet]]
while { [llength $frontier] > 0 } {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [is_tree_buffer $inst] } {
        lappend scan_buffers [$inst getName]
        lappend next [[output_iterm $inst] getNet]
      }
    }
  }
  set frontier $next
}
if { [llength $scan_buffers] > 0 } {
  remove_buffers {*}$scan_buffers
}
set port_box [[$block findBTerm scan_clk] getBBox]
set scan_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set scan_y [expr {max([$port_box yMin], [[$block getCoreArea] yMin]) / double($dbu)}]
set scan_buffer [insert_buffer -net [get_nets scan_clk] -buffer_cell BUFx12_ASAP7_75t_SL \
  -buffer_name scan_clk_buffer -net_name scan_clk_buffered -location [list $scan_x $scan_y]]
set_dont_touch $scan_buffer
estimate_parasitics -placement

# FUNCTIONAL CLOCKS ONLY
# Trees are measured with test_mode held low, so that each pin sees one clock. The capture pulses
# and scan_clk would otherwise give pins of the tree arrivals from other edges.
set_case_analysis 0 [get_ports test_mode]

# REGISTER FILE CLOCKS
# Each register file gets a clock buffer of its own beside its clock pins, because a pin loads a
# leaf net like forty flops. The buffer's input joins the net of the register tree that clocks the
# register file a little ahead of the flops that drive its inputs, which gives those inputs their
# hold margin and starts the read data early. The lead may be 0 to 30 ps. Placement estimates aim
# at 8 to 22 ps, because routing moves these arrivals by up to 10 ps either way.
set sram_lead 15.0
set sram_lead_low 8.0
set sram_lead_high 22.0
set sram_lead_limit 30.0
set sram_reach [expr {40 * $dbu}]
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set groups {}
foreach item $::sram_clock_pins {
  lassign $item iterm root connect
  dict lappend groups [list [[$iterm getInst] getName] $root] $iterm
  dict set connects [[$iterm getInst] getName] $root $connect 1
}

proc pins_lead { pins driver_mean } {
  set lead 1e30
  foreach iterm $pins {
    set lead [expr {min($lead, $driver_mean - [late_arrival $iterm])}]
  }
  return $lead
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_mean { sinks } {
  set arrivals {}
  foreach sink $sinks {
    lappend arrivals [late_arrival $sink]
  }
  return [mean $arrivals]
}

set sram_groups {}
set index 0
dict for {key pins} $groups {
  lassign $key inst_name root
  set inst [$block findInst $inst_name]
  set root_cell [$block findInst $root]
  set tree [clock_tree_below $root_cell]

  # Flops of this tree that drive the register file
  set tree_sinks {}
  foreach sink [dict get $tree sinks] {
    dict set tree_sinks [$sink getInst] $sink
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [lsearch -exact $pins $iterm] < 0 } {
      lappend inputs [sta_pin $iterm]
    }
  }
  set drivers {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set driver [$block findInst [get_full_name $cell]]
    if { $driver ne "NULL" && [dict exists $tree_sinks $driver] } {
      lappend drivers [dict get $tree_sinks $driver]
    }
  }
  if { [llength $drivers] == 0 } {
    utl::error FLW 931 "No flop of the tree under $root drives $inst_name."
  }
  set target [expr {[driver_mean $drivers] - $sram_lead}]

  # Tree net within reach whose loads see the clock nearest the target
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best NULL
  set best_cost 1e30
  foreach entry [dict get $tree nets] {
    lassign $entry net source depth gated
    if { $depth == 0 || $gated } {
      continue
    }
    lassign [[$source getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $distance > $sram_reach } {
      continue
    }
    set load_arrival 0.0
    foreach load [$net getITerms] {
      if { $load ne $source } {
        set load_arrival [expr {max($load_arrival, [late_arrival $load])}]
      }
    }
    set cost [expr {abs($load_arrival - $target) + 0.1 * $distance / $dbu}]
    if { $cost < $best_cost } {
      set best $net
      set best_cost $cost
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 932 "No clock net of the tree under $root within reach of $inst_name."
  }

  # Own buffer at the clock pins, or at the port's clock gates, which move beside the pins
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block sram_clock_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  foreach iterm [dict keys [dict get $connects $inst_name $root]] {
    $iterm connect $sram_net
    if { $iterm ni $pins } {
      [$iterm getInst] setLocation $pin_x $pin_y
    }
  }
  [$buffer findITerm A] connect $best
  set gated [expr {[lindex [dict keys [dict get $connects $inst_name $root]] 0] ni $pins}]
  lappend sram_groups [list $pins $drivers $buffer $root_cell [list $pin_x $pin_y] $gated]
  incr index
}

# Level and buffer size
# Levels of the upper tree lie up to 50 ps apart, more than the window. The buffer takes the
# lowest level that clocks the pins early enough. A weaker buffer, and where that is not enough a
# small delay buffer ahead of it, then gives back what lies beyond the aim.
set sram_sizes {}
foreach size {BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2} {
  lappend sram_sizes [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
}
proc move_buffer { buffer net } {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  estimate_parasitics -placement
}

proc size_down { buffer pins drivers sizes low high } {
  set lead [pins_lead $pins [driver_mean $drivers]]
  foreach master [lrange $sizes [expr {[lsearch -exact $sizes [$buffer getMaster]] + 1}] end] {
    if { $lead <= $high } {
      break
    }
    set previous [$buffer getMaster]
    $buffer swapMaster $master
    estimate_parasitics -placement
    set lead [pins_lead $pins [driver_mean $drivers]]
    if { $lead < $low } {
      $buffer swapMaster $previous
      estimate_parasitics -placement
      return [pins_lead $pins [driver_mean $drivers]]
    }
  }
  return $lead
}

proc add_delay { block buffer name sizes } {
  set delay [odb::dbInst_create $block [lindex $sizes end] sram_clock_delay_$name]
  $delay setLocation {*}[$buffer getLocation]
  $delay setPlacementStatus PLACED
  set delay_net [odb::dbNet_create $block sram_clock_delay_net_$name]
  $delay_net setSigType CLOCK
  [$delay findITerm A] connect [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$delay findITerm Y] connect $delay_net
  [$buffer findITerm A] connect $delay_net
  $buffer swapMaster [lindex $sizes 0]
  estimate_parasitics -placement
}

proc nearest_child_net { net buffer x y } {
  set found NULL
  set nearest 1e30
  foreach load [$net getITerms] {
    set child [$load getInst]
    if { ![$load isInputSignal] || ![is_tree_buffer $child] || $child eq $buffer
         || [string match sram_clock_* [$child getName]] } {
      continue
    }
    lassign [$child getLocation] child_x child_y
    set distance [expr {abs($child_x - $x) + abs($child_y - $y)}]
    if { $distance < $nearest } {
      set nearest $distance
      set found [[output_iterm $child] getNet]
    }
  }
  return $found
}

set index 0
set gated_groups {}
foreach group $sram_groups {
  lassign $group pins drivers buffer root_cell location gated
  lassign $location pin_x pin_y
  set net [[$buffer findITerm A] getNet]
  estimate_parasitics -placement
  set lead [pins_lead $pins [driver_mean $drivers]]

  # Up while late
  while { $lead < $sram_lead_low } {
    set parent [input_net [net_driver $net]]
    if { [net_driver $parent] eq $root_cell } {
      break
    }
    set net $parent
    move_buffer $buffer $net
    set lead [pins_lead $pins [driver_mean $drivers]]
  }

  # Down while early, unless the level below is late
  while { $lead > $sram_lead_high } {
    set child [nearest_child_net $net $buffer $pin_x $pin_y]
    if { $child eq "NULL" } {
      break
    }
    move_buffer $buffer $child
    set child_lead [pins_lead $pins [driver_mean $drivers]]
    if { $child_lead < $sram_lead_low } {
      move_buffer $buffer $net
      break
    }
    set net $child
    set lead $child_lead
  }

  # Weaker buffer while early, then a delay buffer ahead of it
  set lead [size_down $buffer $pins $drivers $sram_sizes $sram_lead_low $sram_lead_high]
  for { set delays 0 } { $delays < 3 && $lead > $sram_lead_high } { incr delays } {
    add_delay $block $buffer ${index}_$delays $sram_sizes
    set lead [size_down $buffer $pins $drivers $sram_sizes $sram_lead_low $sram_lead_high]
  }
  if { $gated } {
    lappend gated_groups [list $pins $drivers $buffer $index]
  }
  incr index
}

# Buffers added later load the shared upper nets a little. Each buffer then takes the size next to
# its own that brings its pins nearest the middle of the window, if any does.
for { set round 0 } { $round < 2 } { incr round } {
  foreach group $sram_groups {
    lassign $group pins drivers buffer
    set size [lsearch -exact $sram_sizes [$buffer getMaster]]
    set best_size $size
    set best_error [expr {abs([pins_lead $pins [driver_mean $drivers]] - $sram_lead)}]
    foreach next [list [expr {$size - 1}] [expr {$size + 1}]] {
      if { $next < 0 || $next >= [llength $sram_sizes] } {
        continue
      }
      $buffer swapMaster [lindex $sram_sizes $next]
      estimate_parasitics -placement
      set lead [pins_lead $pins [driver_mean $drivers]]
      if { $lead >= 0 && $lead <= $sram_lead_limit && abs($lead - $sram_lead) < $best_error } {
        set best_size $next
        set best_error [expr {abs($lead - $sram_lead)}]
      }
      $buffer swapMaster [lindex $sram_sizes $size]
    }
    if { $best_size != $size } {
      $buffer swapMaster [lindex $sram_sizes $best_size]
    }
    estimate_parasitics -placement
  }
}

# A port's gate stands between its buffer and the pins and loads the buffer lightly, so a buffer
# size moves the pins less than on an ungated port, and the buffers hung after a port's own can
# leave it early by more than a size gives back. Such a gated port gets one more delay cell.
foreach group $gated_groups {
  lassign $group pins drivers buffer index
  if { [pins_lead $pins [driver_mean $drivers]] > $sram_lead_high } {
    add_delay $block $buffer ${index}_late $sram_sizes
    size_down $buffer $pins $drivers $sram_sizes $sram_lead_low $sram_lead_high
  }
}

foreach group $sram_groups {
  lassign $group pins drivers buffer
  foreach iterm $pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set lead [expr {[driver_mean $drivers] - [late_arrival $iterm]}]
    utl::report [format "register file clock %s from %s: %.1f ps ahead of %d driving flops" \
      $name [[[$buffer findITerm A] getNet] getName] $lead [llength $drivers]]
    if { $lead < 0 || $lead > $sram_lead_limit } {
      utl::warn FLW 933 "Register file clock $name is [format %.1f $lead] ps ahead of its drivers."
    }
  }
}

# TREES AGAINST CLK_CORE
# The configuration tree has a few dozen flops and the tap tree a quarter of the core's, so both
# come out shorter than the core tree. Paths between clk_core and clk_cfg are timed on aligned
# edges, and in shift mode scan_clk runs through all three trees. Buffers at the roots of the two
# smaller trees make up the difference, all but 25 ps. In capture mode scan_clk reaches the
# configuration tree through the port buffer and the test clock gate, and without that lead it
# would miss the insertion target. The lead also spares delay cells at the tap inputs. A
# configuration may give the tap tree a longer lead (CLOCK_TAP_TREE_LEAD, in ps).
set core_root [net_driver [$block findNet u_clocking.u_core_clock_mux.clk_out]]
set core_arrival [tree_arrival $core_root]
set tree_lead 25.0
set delay_buffer BUFx4_ASAP7_75t_SL
foreach {name net_name} {clk_cfg u_clocking.u_cfg_clock_mux.clk_out clk_tap u_clocking.u_tap_clock_mux.clk_out} {
  set root [net_driver [$block findNet $net_name]]
  set arrival [tree_arrival $root]
  lassign [$root getLocation] root_x root_y
  set location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
  set lead $tree_lead
  if { $name eq "clk_tap" && [info exists ::env(CLOCK_TAP_TREE_LEAD)] } {
    set lead $::env(CLOCK_TAP_TREE_LEAD)
  }
  for { set count 0 } { $count < 40 && $core_arrival - $arrival - $lead > 11 } { incr count } {
    set root_net [[output_iterm $root] getNet]
    insert_buffer -net [get_nets [string map {[ \\[ ] \\]} [$root_net getName]]] \
      -buffer_cell $delay_buffer -buffer_name ${name}_delay -net_name ${name}_delay -location $location
    estimate_parasitics -placement
    set arrival [tree_arrival $root]
  }
  utl::report [format "mean register clock arrival: clk_core %.1f ps, %s %.1f ps after %d buffers" \
    $core_arrival $name $arrival $count]
}

# EVENT OUTPUT REGISTERS
# Leaf buffers of their own for the 1.0 GHz grade, and evt_valid's port path kept apart from the
# register's other loads where the configuration asks for it.
set event_leaves [expr {[info exists ::env(EVENT_CLOCK_LEAVES)] && $::env(EVENT_CLOCK_LEAVES) eq "1"}]
set event_valid_alone [expr {[info exists ::env(EVENT_VALID_ALONE)] && $::env(EVENT_VALID_ALONE) eq "1"}]
if { $event_leaves || $event_valid_alone } {
  source [file join [file dirname [info script]] event_chains.tcl]
}
if { $event_leaves } {
  source [file join [file dirname [info script]] event_ports.tcl]
}
if { $event_leaves || $event_valid_alone } {
  source [file join [file dirname [info script]] event_valid_path.tcl]
}

unset_case_analysis [get_ports test_mode]

# REPAIR
# The delay cells were freed ahead of the tree, in the same session.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
