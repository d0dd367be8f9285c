# INPUT PORT BUFFERS
# The timing-driven placement can take away the buffer of an input port and hang logic on the
# port itself, which sign-off forbids. Each such port gets a buffer of its own again, kept from
# the repairs that follow. Clock ports are left to the trees.
set port_buffer_master BUFx3_ASAP7_75t_SL
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set added {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports } {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if { ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]] } {
      set logic 1
    }
  }
  if { !$logic } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  set name port_buffer_[llength $added]
  set buffer [insert_buffer -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
    -buffer_cell $port_buffer_master -buffer_name $name -net_name ${name}_out -location [list $x $y]]
  set_dont_touch $buffer
  lappend added [$bterm getName]
}
estimate_parasitics -placement
utl::report "input port buffers: [llength $added] added ([join $added {, }])"
