# TIMER PINS
# Instance names hold brackets from generate blocks, which the timer's patterns would read as
# character classes.
proc sta_pin { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc late_arrival { iterm } {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc is_tree_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_register { inst } {
  return [regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]
}

proc is_clock_gate { inst } {
  return [regexp {^ICG} [[$inst getMaster] getName]]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# TREE BELOW A DRIVER
# Walks from a cell's output through the tree's buffers and functional clock gates. Returns a dict
# with the tree's nets (net, driving pin, depth and whether a gate lies above it) and its register
# clock pins.
proc clock_tree_below { driver } {
  set nets {}
  set sinks {}
  set frontier [list [list [output_iterm $driver] 0 0]]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach item $frontier {
      lassign $item source depth gated
      set net [$source getNet]
      if { $net eq "NULL" } {
        continue
      }
      lappend nets [list $net $source $depth $gated]
      foreach iterm [$net getITerms] {
        if { $iterm eq $source || ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_tree_buffer $inst] } {
          lappend next [list [output_iterm $inst] [expr {$depth + 1}] $gated]
        } elseif { [is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK" } {
          lappend next [list [output_iterm $inst] [expr {$depth + 1}] 1]
        } elseif { [is_register $inst] } {
          lappend sinks $iterm
        }
      }
    }
    set frontier $next
  }
  return [dict create nets $nets sinks $sinks]
}

proc mean { values } {
  if { [llength $values] == 0 } {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# TREE ARRIVAL
# Mean late arrival at the registers of a tree.
proc tree_arrival { driver } {
  set arrivals {}
  foreach sink [dict get [clock_tree_below $driver] sinks] {
    lappend arrivals [late_arrival $sink]
  }
  return [mean $arrivals]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}
