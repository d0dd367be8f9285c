foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# ABSTRACT
# Every routing layer that the block uses is blocked over the whole outline, so the top routes
# across the block only on layers that it leaves free.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF_FILE)

# The abstract names no symmetry, so a top placer would refuse the mirrored orientations that
# the integration notes allow. They are declared after the class.
set lef_file [open $::env(VIEW_LEF_FILE)]
set lef_text [read $lef_file]
close $lef_file
if { [regsub {\n(\s*)CLASS BLOCK ;\n} $lef_text "\n\\1CLASS BLOCK ;\n\\1SYMMETRY X Y ;\n" lef_text] != 1 } {
  utl::error FLW 930 "The abstract has no block class line."
}
set lef_file [open $::env(VIEW_LEF_FILE) w]
puts -nonewline $lef_file $lef_text
close $lef_file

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
