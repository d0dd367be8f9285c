# EVT_VALID'S PORT PATH
# The register's output keeps two loads: a new inverter that drives the port's buffer alone, and
# a buffer that takes every other load. The cells of the port path are left as they are by the
# repair that follows.
set chain [dict get $event_chains evt_valid]
set register [lindex $chain 0]
set port_buffer [lindex $chain end]
set register_net [[output_iterm $register] getNet]

# Every load off the port path moves to the isolating buffer's net, and inverted loads of the
# chain's inner nets to an inverter behind it.
set iso [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] event_valid_isolation]
$iso setLocation {*}[$register getLocation]
$iso setPlacementStatus PLACED
set iso_net [odb::dbNet_create $block event_valid_internal]
[$iso findITerm Y] connect $iso_net
set iso_inv [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_SL] event_valid_internal_inverter]
$iso_inv setLocation {*}[$register getLocation]
$iso_inv setPlacementStatus PLACED
set iso_inv_net [odb::dbNet_create $block event_valid_internal_inverted]
[$iso_inv findITerm Y] connect $iso_inv_net
[$iso_inv findITerm A] connect $iso_net

# Polarity of each net of the chain against the register's output
set polarity 0
set moved 0
set cells [lrange $chain 0 end]
for { set i 0 } { $i < [llength $cells] - 1 } { incr i } {
  set cell [lindex $cells $i]
  set next [lindex $cells $i+1]
  set out [[output_iterm $cell] getNet]
  foreach iterm [$out getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getInst] eq $next } {
      continue
    }
    $iterm disconnect
    $iterm connect [expr {$polarity ? $iso_inv_net : $iso_net}]
    incr moved
  }
  if { [regexp {^INV} [[$next getMaster] getName]] } {
    set polarity [expr {!$polarity}]
  }
}
[$iso findITerm A] connect $register_net
if { [llength [$iso_inv_net getITerms]] == 1 } {
  [$iso_inv findITerm A] disconnect
  [$iso_inv findITerm Y] disconnect
  odb::dbInst_destroy $iso_inv
  odb::dbNet_destroy $iso_inv_net
}
foreach cell [lrange $chain 1 end] {
  [[output_iterm $cell] getNet] setDoNotTouch 1
}
$register_net setDoNotTouch 1
estimate_parasitics -placement
utl::report "evt_valid's port path: [llength $chain] cells from [$register getName], $moved other loads moved behind event_valid_isolation"
