source [file join [file dirname [info script]] hold_cells.tcl]
source [file join [file dirname [info script]] clock_util.tcl]

# CLOCK WIRE ESTIMATE
# The platform prices every clock wire at the resistance of the lower layers. The trunks run on
# M5, so the tree is balanced against M5's values.
set_wire_rc -clock -layer M5

# REGISTER FILE CLOCK PINS
# The tree builder would give the register files a tree of their own, clocked well ahead of the
# flops that drive them. Their clock pins are taken off here and hung on the register tree after
# it is built.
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
    lappend ::sram_clock_pins [list $iterm [[net_driver $net] getName]]
    $iterm disconnect
  }
}
utl::info FLW 930 "Took [llength $::sram_clock_pins] register file clock pins off the clock nets."
