# The register that drives a port through buffers and inverters, and those cells from the
# register's side.
proc event_port_chain { bterm } {
  set net [$bterm getNet]
  set chain {}
  while { $net ne "NULL" } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return {}
    }
    if { [is_register $driver] } {
      return [concat [list $driver] [lreverse $chain]]
    }
    if { ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] } {
      return {}
    }
    lappend chain $driver
    set net [input_net $driver]
  }
  return {}
}

set event_chains {}
foreach bterm [$block getBTerms] {
  if { [string match evt_data* [$bterm getName]] || [$bterm getName] eq "evt_valid" } {
    set chain [event_port_chain $bterm]
    if { [llength $chain] == 0 } {
      utl::error FLW 940 "Port [$bterm getName] is not driven by a register through buffers and inverters."
    }
    dict set event_chains [$bterm getName] $chain
  }
}
