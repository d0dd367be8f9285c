foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# ABSTRACT
# Every routing layer that the block uses is blocked over the whole outline, so the top routes
# across the block only on layers that it leaves free.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF_FILE)

# NETLIST
# Fill, decap and tap cells have no signal pins and are left out.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $::env(VIEW_NETLIST)
