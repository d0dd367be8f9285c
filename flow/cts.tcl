source [file join [file dirname [info script]] hold_cells.tcl]
source [file join [file dirname [info script]] clock_util.tcl]

# CLOCK WIRE ESTIMATE
# The platform prices every clock wire at the resistance of the lower layers. The trunks run on
# M5, so the tree is balanced against M5's values.
set_wire_rc -clock -layer M5

# FUNCTIONAL CLOCK GATES
# The gates come out of synthesis as the smallest regular-threshold cell. As tree nodes they take
# the tree's threshold, and a gate that drives register file clock pins alone gets the drive of a
# tree buffer, since a pin loads a net like forty flops.
set gate_sizes {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![is_clock_gate $inst] || [string match u_clocking.* [$inst getName]] } {
    continue
  }
  set size ICGx2_ASAP7_75t_SL
  set loads [[[$inst findITerm GCLK] getNet] getITerms]
  set macro_loads 0
  foreach load $loads {
    if { [[[$load getInst] getMaster] isBlock] } {
      incr macro_loads
    }
  }
  if { $macro_loads > 0 && $macro_loads == [llength $loads] - 1 } {
    set size ICGx4_ASAP7_75t_SL
  }
  $inst swapMaster [[ord::get_db] findMaster $size]
  dict incr gate_sizes $size
}
utl::info FLW 935 "Functional clock gates: $gate_sizes"

# CLOCK ENTRY CELLS
# Where the configuration asks for it, the clock controllers' gates and the clock muxes' cells take
# the tree's threshold. A capture pulse passes the controller's gate and the test clock cell ahead
# of the tree, and every regular-threshold stage there widens the gap between its rising and
# falling edges at the leaves.
if { [info exists ::env(CLOCK_ENTRY_SLVT)] && $::env(CLOCK_ENTRY_SLVT) eq "1" } {
  set entry_swaps 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![regexp {^u_clocking\.u_[a-z]+_clock_(ctrl\.u_gate\.u_icg|mux\.u_test_clk|mux\.u_mux)$} $name] } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { [regsub {_ASAP7_75t_[RL]$} $master {_ASAP7_75t_SL} slvt] } {
      $inst swapMaster [[ord::get_db] findMaster $slvt]
      incr entry_swaps
    }
  }
  utl::info FLW 936 "Clock entry cells at the tree's threshold: $entry_swaps"
}

# REGISTER FILE CLOCK PINS
# The tree builder would give the register files a tree of their own, clocked well ahead of the
# flops that drive them. Their clock pins are taken off here and hung on the register tree after
# it is built. Where a port's own clock gate drives the pin, the gate's clock input is taken off
# instead, and the gate stays between the tree and the pin.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] || ![get_property [sta_pin $iterm] is_clock] } {
      continue
    }
    set gate [net_driver $net]
    if { [is_clock_gate $gate] } {
      set gate_clock [$gate findITerm CLK]
      if { ![info exists gate_root($gate)] } {
        set gate_root($gate) [[net_driver [$gate_clock getNet]] getName]
        $gate_clock disconnect
      }
      lappend ::sram_clock_pins [list $iterm $gate_root($gate) $gate_clock]
    } else {
      lappend ::sram_clock_pins [list $iterm [$gate getName] $iterm]
      $iterm disconnect
    }
  }
}
utl::info FLW 930 "Took [llength $::sram_clock_pins] register file clock pins off the clock nets."

# CLOCK ENTRY
# The cells from each clock port to its tree root, and the controller flops on the port, are moved
# beside the port before the tree is built. Placement sees ideal clocks and can leave a controller
# tens of microns away, and the capture clock then runs out to its gate and back ahead of the tree.
set block [ord::get_db_block]
set core_bottom [[$block getCoreArea] yMin]
set entry_cells {}
foreach port {clk_core clk_tap clk_cfg scan_clk} {
  set bterm [$block findBTerm $port]
  set port_box [$bterm getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set frontier [list [$bterm getNet]]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] || [lsearch -exact $entry_cells $inst] >= 0 } {
          continue
        }
        lappend entry_cells $inst
        $inst setLocation $port_x $core_bottom
        if { [is_register $inst] } {
          continue
        }
        set output [[output_iterm $inst] getNet]
        if { [llength [$output getITerms]] <= 8 } {
          lappend next $output
        }
      }
    }
    set frontier $next
  }
}
detailed_placement
utl::info FLW 934 "Moved [llength $entry_cells] clock entry cells beside their ports."
