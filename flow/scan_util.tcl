# CLOCK TREE ROOTS
# A flop's tree is named by the first driver on its clock path that is not a buffer, an
# inverter or a clock gate: the clock mux of its domain, or a clock port.
proc clock_path_input { inst } {
  set master [[$inst getMaster] getName]
  if { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
    return [$inst findITerm A]
  }
  if { [regexp {^ICG} $master] } {
    return [$inst findITerm CLK]
  }
  return NULL
}

proc clock_root { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return "port [$bterm getName]"
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set next [clock_path_input [$driver getInst]]
    if { $next eq "NULL" } {
      return "cell [[$driver getInst] getName]"
    }
    set iterm $next
  }
  return ""
}

# CLOCK DOMAINS
# A tree belongs to the one functional clock port (clk_*) that reaches its root cell.
proc clock_domain { root } {
  if { ![regexp {^(port|cell) (.+)$} $root -> kind name] } {
    return ""
  }
  if { $kind eq "port" } {
    return $name
  }
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    return ""
  }
  set ports {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [regexp {^port (clk_\w+)$} [clock_root $iterm] -> port] } {
      lappend ports $port
    }
  }
  set ports [lsort -unique $ports]
  return [expr {[llength $ports] == 1 ? [lindex $ports 0] : ""}]
}

proc is_scan_flop { inst } {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

# SYNCHRONIZER FIRST STAGES
# A flop whose data comes straight from an input port or from a flop of another tree is taken
# as a synchronizer's first stage, and no chain may end on one.
proc data_source { iterm } {
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return port
      }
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
    if { [regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]] } {
      set iterm [$driver findITerm A]
      continue
    }
    if { [regexp {^(SDF|DFF)} [[$driver getMaster] getName]] } {
      return [list flop [clock_root [$driver findITerm CLK]]]
    }
    return logic
  }
  return ""
}

proc is_first_stage { inst } {
  set source [data_source [$inst findITerm D]]
  if { $source eq "port" } {
    return 1
  }
  return [expr {[lindex $source 0] eq "flop" && [lindex $source 1] ne [clock_root [$inst findITerm CLK]]}]
}
