source [file join [file dirname [info script]] .. flow scan_util.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result { ok name detail } {
  global failures
  if { $ok } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um { value } {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

# TARGETS
set utilization_target 52.0
set utilization_tolerance 3.0
set aspect_target 5.0
set top_signal_layer M7
set pin_channel $::env(MACRO_PIN_CHANNEL)
set keepout_pin [expr {round($::env(MACRO_KEEPOUT_PIN_SIDE) * $dbu)}]
set keepout_other [expr {round($::env(MACRO_KEEPOUT_OTHER) * $dbu)}]
set chain_count 16
set scan_enable_fanout 64

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

# OUTLINE
set aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($aspect - $aspect_target) < 0.01}] outline \
  "[um [$die dx]] x [um [$die dy]] um, ratio [format %.3f $aspect]"

# UTILIZATION
set macros {}
set cells {}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [$master getType] in {CORE_SPACER} || [string match "DECAP*" [$master getName]] } {
    continue
  } else {
    lappend cells $inst
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
  "[format %.1f $utilization]% of the core in cells, taps and macros"

# MACROS
set north {}
set south {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set orient [$inst getOrient]
  if { [$box yMax] == [$core yMax] } {
    lappend north $inst
  } elseif { [$box yMin] == [$core yMin] } {
    lappend south $inst
  } else {
    result 0 macro_edge "$name is flush with neither the north nor the south core edge"
  }
  if { $orient eq "MY" } {
    set partner ""
    foreach other $macros {
      set other_box [$other getBBox]
      if { [$other getOrient] eq "R0" && [$other getMaster] eq [$inst getMaster] \
        && [$other_box yMin] == [$box yMin] \
        && abs([$other_box xMin] - [$box xMax] - round($pin_channel * $dbu)) <= 1 } {
        set partner [$other getName]
      }
    }
    result [expr {$partner ne ""}] macro_pair "$name (MY) faces [expr {$partner eq {} ? {no R0 macro} : $partner}]"
  } elseif { $orient eq "R0" } {
    set partner ""
    foreach other $macros {
      set other_box [$other getBBox]
      if { [$other getOrient] eq "MY" && [$other_box yMin] == [$box yMin] \
        && abs([$box xMin] - [$other_box xMax] - round($pin_channel * $dbu)) <= 1 } {
        set partner [$other getName]
      }
    }
    if { $partner eq "" } {
      result 0 macro_pair "$name (R0) faces no MY macro across the channel"
    }
  } else {
    result 0 macro_orientation "$name is $orient, not R0 or MY"
  }
}
result [expr {[llength $macros] > 0 && [llength $north] + [llength $south] == [llength $macros]}] macro_edges \
  "[llength $north] macros flush north, [llength $south] flush south"

proc x_span { insts } {
  set low 1e12
  set high -1e12
  foreach inst $insts {
    set low [expr {min($low, [[$inst getBBox] xMin])}]
    set high [expr {max($high, [[$inst getBBox] xMax])}]
  }
  return [list $low $high]
}
lassign [x_span $north] row_left row_right
set overlap 0
foreach inst $south {
  if { [[$inst getBBox] xMax] > $row_left && [[$inst getBBox] xMin] < $row_right } {
    incr overlap
  }
}
result [expr {$overlap == 0}] macro_rows "north row [um $row_left] to [um $row_right] um, $overlap south macros under it"

# FIFO CLEARANCE
# Where FIFO_HALO_CLEARANCE is given, every south macro's edge lies that far outside the north
# row's halo in x, so that two macros and their halos never close the strip between them at one x.
if { [info exists ::env(FIFO_HALO_CLEARANCE)] && $::env(FIFO_HALO_CLEARANCE) ne "" } {
  set nearest 1e12
  foreach inst $south {
    set box [$inst getBBox]
    set nearest [expr {min($nearest, abs([$box xMax] - $row_left), abs([$box xMin] - $row_right))}]
  }
  set outside [expr {($nearest - $keepout_other) / $dbu}]
  result [expr {[llength $south] > 0 && $outside >= $::env(FIFO_HALO_CLEARANCE) - 0.001}] fifo_clearance \
    "south macros [format %.3f $outside] um outside the north row's halo in x, [um $nearest] um from its macros, required [format %.3f $::env(FIFO_HALO_CLEARANCE)] um"
}

# FACING PAIRS
# Macros across a north channel are written from the same entry registers, and no other macro
# shares more of them.
source [file join [file dirname [info script]] .. flow macro_util.tcl]
foreach inst $north {
  set written([$inst getName]) [write_registers $inst]
}
set pair_faults 0
set pairs 0
foreach inst $north {
  if { [$inst getOrient] ne "MY" } {
    continue
  }
  set box [$inst getBBox]
  set partner ""
  foreach other $north {
    if { [$other getOrient] eq "R0" && abs([[$other getBBox] xMin] - [$box xMax] - round($pin_channel * $dbu)) <= 1 } {
      set partner $other
    }
  }
  if { $partner eq "" } {
    continue
  }
  incr pairs
  set best ""
  set most -1
  foreach other $north {
    if { $other eq $inst } {
      continue
    }
    set shared 0
    foreach register $written([$other getName]) {
      if { [lsearch -exact -sorted $written([$inst getName]) $register] >= 0 } {
        incr shared
      }
    }
    if { $shared > $most } {
      set best $other
      set most $shared
    }
    if { $other eq $partner } {
      set partner_shared $shared
    }
  }
  if { $partner_shared == 0 || $partner_shared < $most } {
    puts "  [$inst getName] faces [$partner getName] ($partner_shared write registers shared), [$best getName] shares $most"
    incr pair_faults
  } else {
    puts "  [$inst getName] faces [$partner getName], $partner_shared write registers shared"
  }
}
result [expr {$pairs > 0 && $pairs * 2 == [llength $north] && $pair_faults == 0}] facing_pairs \
  "$pairs north pairs, $pair_faults not written from the same entry registers"

# MACRO LEGALITY
# Each macro lies inside the core, on the manufacturing grid, and clear of every other macro.
set core [$block getCoreArea]
set grid [expr {round([$tech getManufacturingGrid])}]
set illegal 0
foreach macro $macros {
  set box [$macro getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "  [$macro getName] lies outside the core"
    incr illegal
  }
  if { $grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0) } {
    puts "  [$macro getName] is off the manufacturing grid"
    incr illegal
  }
  foreach other $macros {
    if { [$other getName] <= [$macro getName] } {
      continue
    }
    set obox [$other getBBox]
    if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
      puts "  [$macro getName] overlaps [$other getName]"
      incr illegal
    }
  }
}
result [expr {$illegal == 0}] macro_legal "[llength $macros] macros, $illegal placement faults"

# SUPPLY CONNECTIONS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type eq "POWER" || $type eq "GROUND") && ([$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial]) } {
      if { $unconnected < 10 } {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
      incr unconnected
    }
  }
}
result [expr {$unconnected == 0}] supply_pins "$unconnected cell supply pins on no supply net"

# KEEP-OUTS
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set west [expr {[$inst getOrient] eq "R0" ? $keepout_pin : $keepout_other}]
  set east [expr {[$inst getOrient] eq "MY" ? $keepout_pin : $keepout_other}]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $west}] [expr {[$box yMin] - $keepout_other}] \
    [expr {[$box xMax] + $east}] [expr {[$box yMax] + $keepout_other}]]
}
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if { [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1 } {
      if { $intruders < 5 } {
        puts "  [$inst getName] lies in the keep-out of $name"
      }
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] keepouts "$intruders cells inside macro keep-outs"

# PINS
set center [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set side unknown
  if { [$box yMin] == [$die yMin] } {
    set side south
  } elseif { [$box yMax] == [$die yMax] } {
    set side north
  } elseif { [$box xMin] == [$die xMin] } {
    set side west
  } elseif { [$box xMax] == [$die xMax] } {
    set side east
  }
  switch -glob $name {
    tap_a_* { set ok [expr {$side eq "south" && $x < $center}] }
    tap_b_* { set ok [expr {$side eq "south" && $x > $center}] }
    clk_* - scan_clk - core_rst_n - tap_rst_n {
      set ok [expr {$side eq "south" && abs($x - $center) < 20 * $dbu}]
    }
    evt_* { set ok [expr {$side eq "north" && $x > $row_right}] }
    axi_* - cfg_rst_n { set ok [expr {$side eq "north" && $x < $row_left}] }
    test_mode - scan_en - scan_in* - scan_out* { set ok [expr {$side eq "west"}] }
    default { set ok 0 }
  }
  if { !$ok } {
    puts "  $name on the $side edge at x [um $x] um"
    incr misplaced
  }
}
result [expr {$misplaced == 0}] pin_sides "$misplaced ports off their edge segment"

# PIN ORDER
# Where a reference order is given, every edge holds the same ports in the same order.
if { [info exists ::env(PIN_ORDER_FILE)] && $::env(PIN_ORDER_FILE) ne "" } {
  source [file join [file dirname [info script]] pin_order_util.tcl]
  set reference {}
  if { [catch {open $::env(PIN_ORDER_FILE) r} channel] } {
    puts "  cannot read $::env(PIN_ORDER_FILE)"
  } else {
    while { [gets $channel line] >= 0 } {
      if { ![string match "#*" $line] && [string trim $line] ne "" } {
        lappend reference [string trim $line]
      }
    }
    close $channel
  }
  set actual [pin_order_of_block $block]
  set first_difference ""
  for { set k 0 } { $k < max([llength $reference], [llength $actual]) } { incr k } {
    if { [lindex $reference $k] ne [lindex $actual $k] } {
      set first_difference "line [expr {$k + 1}]: reference \"[lindex $reference $k]\", layout \"[lindex $actual $k]\""
      break
    }
  }
  result [expr {[llength $reference] > 0 && $first_difference eq ""}] pin_order \
    "[llength $actual] ports against [llength $reference] in [file tail $::env(PIN_ORDER_FILE)][expr {$first_difference eq {} ? {} : ", $first_difference"}]"
}

# ROUTING LAYERS
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set flow_top $::env(MAX_ROUTING_LAYER)
result [expr {[[$tech findLayer $flow_top] getRoutingLevel] <= $top_level}] routing_setting \
  "signals route up to $flow_top"
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if { [$bterm getSigType] ni {POWER GROUND} && $level > $top_level } {
        incr high_pins
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level } {
      incr high_wires
    }
  }
}
set m7_straps 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq $top_signal_layer } {
        incr m7_straps
      }
    }
  }
}
result [expr {$high_pins == 0 && $high_wires == 0 && $m7_straps == 0}] routing_layers \
  "$high_pins signal pins and $high_wires signal wires above $top_signal_layer, $m7_straps supply straps on it"

# SCAN CHAINS
# A chain is followed from its scan_in port through buffers, inverters and lockup latches to the scan
# output gate that drives its scan_out port.
proc scan_successors { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [is_scan_flop $inst] && $pin eq "SI" } {
      lappend found [list flop $inst]
    } elseif { [regexp {^DLL} $master] && $pin eq "D" } {
      lappend found [list latch $inst]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      lappend found {*}[scan_successors [[$inst findITerm Y] getNet]]
    } else {
      set port [scan_output_of $inst]
      if { $port ne "" } {
        lappend found [list end $inst $port]
      }
    }
  }
  return $found
}

# The scan output port that a cell drives, also through port buffers
proc scan_output_of { inst } {
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
      continue
    }
    foreach bterm [[$output getNet] getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        return [$bterm getName]
      }
    }
    foreach load [[$output getNet] getITerms] {
      set next [$load getInst]
      if { ![$load isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$next getMaster] getName]] } {
        set port [scan_output_of $next]
        if { $port ne "" } {
          return $port
        }
      }
    }
  }
  return ""
}

set scan_flops 0
foreach inst $cells {
  if { [is_scan_flop $inst] } {
    incr scan_flops
  }
}
set lengths {}
set chain_faults 0
for { set n 0 } { $n < $chain_count } { incr n } {
  set port [$block findBTerm "scan_in\[$n\]"]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    result 0 scan_chain "scan_in\[$n\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set previous ""
  set latched 0
  set ending ""
  set domain ""
  set traced {}
  while { 1 } {
    set next [scan_successors $net]
    if { [llength $next] != 1 } {
      puts "  chain $n: [llength $next] scan successors after [expr {$previous eq {} ? {its port} : [$previous getName]}]"
      incr chain_faults
      break
    }
    lassign [lindex $next 0] kind inst ending
    if { $kind eq "end" } {
      if { $ending ne "scan_out\[$n\]" } {
        puts "  chain $n ends at $ending"
        incr chain_faults
      }
      if { $previous ne "" && [is_first_stage $previous] } {
        puts "  chain $n ends on the synchronizer stage [$previous getName]"
        incr chain_faults
      }
      lappend traced "end [$inst getName]"
      break
    }
    if { $kind eq "latch" } {
      set latched 1
      lappend traced "latch [$inst getName]"
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if { $previous ne "" && [clock_root [$previous findITerm CLK]] ne $root && !$latched } {
      puts "  chain $n changes tree without a lockup latch at [$inst getName]"
      incr chain_faults
    }
    if { ![info exists domain_of($root)] } {
      set domain_of($root) [clock_domain $root]
      if { $domain_of($root) eq "" } {
        set domain_of($root) "no_domain"
      }
    }
    if { $domain_of($root) ne $domain } {
      set domain $domain_of($root)
      lappend traced "segment $domain"
    }
    lappend traced "flop [$inst getName] inverting"
    set latched 0
    incr length
    set previous $inst
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" } {
      puts "  chain $n stops at [$inst getName]"
      incr chain_faults
      break
    }
  }
  lappend lengths $length

  # Each segment line counts the flops that follow it.
  set expected($n) [list "chain $n scan_in\[$n\] scan_out\[$n\] length $length"]
  foreach item $traced {
    if { [string match "flop *" $item] } {
      set head [lindex $expected($n) $segment_at]
      lset expected($n) $segment_at [lreplace $head 2 2 [expr {[lindex $head 2] + 1}]]
    } elseif { [string match "segment *" $item] } {
      set segment_at [llength $expected($n)]
      set item "$item 0"
    }
    lappend expected($n) $item
  }
}
set chained [tcl::mathop::+ 0 {*}$lengths]
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
result [expr {[llength $lengths] == $chain_count && $chain_faults == 0 && $spread <= 1 && $spread >= 0 \
  && $chained == $scan_flops}] scan_chains \
  "[llength $lengths] chains of [join [lsort -integer -unique $lengths] {, }] flops, $chained of $scan_flops scan flops, $chain_faults faults"

# CHAIN DEFINITION
# The chain file that the stitch wrote beside the database must list every chain exactly as traced:
# ports, length, flops in order with their polarity, lockup latches and the domain of each segment.
if { [info exists ::env(CHECK_CHAINS)] } {
  set chain_file $::env(CHECK_CHAINS)
} else {
  set chain_file [file join [file dirname $::env(CHECK_DEF)] $::env(DESIGN_NAME).scan_chains]
}
set unread 0
if { [catch {open $chain_file r} channel] } {
  puts "  cannot read $chain_file"
  set unread 1
} else {
  set index ""
  set number 0
  while { [gets $channel line] >= 0 } {
    incr number
    regexp {^chain (\d+) } $line -> index
    if { $index eq "" || $index >= $chain_count } {
      puts "  $chain_file line $number lies in no chain of the block"
      set unread 1
      break
    }
    lappend listed($index) [string trim $line]
  }
  close $channel
}
set definition_faults 0
for { set n 0 } { $n < $chain_count && !$unread } { incr n } {
  if { ![info exists expected($n)] } {
    continue
  }
  set given [expr {[info exists listed($n)] ? $listed($n) : {}}]
  if { $given eq $expected($n) } {
    continue
  }
  for { set k 0 } { [lindex $given $k] eq [lindex $expected($n) $k] } { incr k } {}
  puts "  chain $n, its line [expr {$k + 1}]: the file has \"[lindex $given $k]\", the layout \"[lindex $expected($n) $k]\""
  incr definition_faults
}
set summary "against the traced chains, $definition_faults of $chain_count chains differ"
result [expr {!$unread && $definition_faults == 0 && [array size expected] == $chain_count}] chain_file \
  "[file tail $chain_file] [expr {$unread ? {not read} : $summary}]"

# SCAN ENABLE TREE
set reached 0
set widest 0
set pending [list [[$block findBTerm scan_en] getNet]]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if { [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] } {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif { [[$iterm getMTerm] getName] eq "SE" && [is_scan_flop $inst] } {
      incr reached
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
result [expr {$reached == $scan_flops && $widest <= $scan_enable_fanout}] scan_enable \
  "scan_en reaches $reached of $scan_flops SE pins, widest fanout $widest"

if { $failures > 0 } {
  puts "Floorplan check failed: $failures items"
  exit 1
}
puts "Floorplan check passed"
