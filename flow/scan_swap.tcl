source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOPS AND THEIR SCAN TWINS
# Flops clocked straight from a clock port belong to the clock controllers and stay off the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match DFF* $master] } {
    continue
  }
  if { [string match "port *" [clock_root [$inst findITerm CLK]]] } {
    lappend kept [$inst getName]
    continue
  }
  if { ![regexp {^DFF([HL])QNx([1-3])_(ASAP7_75t_\w+)$} $master -> edge drive suffix] } {
    utl::error FLW 910 "Flop [$inst getName] ($master) has no scan twin."
  }
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  if { $twin eq "NULL" } {
    utl::error FLW 911 "Scan flop SDF${edge}x${drive}_$suffix is not loaded."
  }

  # The twin takes the flop's name and nets, and its SE pin joins scan_en. SI stays open until stitching.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 912 "Swapped $swapped flops for scan flops, left [llength $kept] off the chains."
foreach name $kept {
  utl::report "  off chain: $name"
}
