# Wire estimates of a placed database for a first power figure, before the clock tree exists.
# Reads the placed database, prices each net's Steiner tree at the platform's layer values, and
# writes the netlist and the estimates as SPEF.
# Each clock net is still one unbuffered net from its port or gate to every sink, so the figure
# holds the wire and pin load that the tree will drive, not the tree's buffers.
foreach name {PLACED_LIBS PLACED_DB PLACED_SDC PLACED_OUT} {
  if { ![info exists ::env($name)] } {
    error "PLACED PARASITICS: $name not set"
  }
}
foreach lib $::env(PLACED_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(PLACED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# The estimate passes over the nets of ideal clocks, so the clocks are propagated first.
set_propagated_clock [all_clocks]

set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced } {
  error "PLACED PARASITICS: $unplaced cells not placed"
}
estimate_parasitics -placement -spef_file $::env(PLACED_OUT).spef
# Cells without a timing view (taps) are left out of the netlist, as the flow's final netlist does.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { ![llength [get_lib_cells -quiet */[$master getName]]] } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(PLACED_OUT).v
puts "PLACED PARASITICS written: $::env(PLACED_OUT).v $::env(PLACED_OUT).spef"
