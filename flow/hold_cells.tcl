# DELAY CELLS
# The platform bars every cell with "xp" in its name, and so the HB delay cells too. The tap
# inputs arrive 60 ps after their clock at the pin and reach flops clocked about 150 ps later at
# the fast corner, so each needs some 100 ps of delay, which buffers give only at several times the
# area. The pattern is replaced here by the cells that it names, less the delay cells, before the
# stage reads it.
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  foreach cell [get_lib_cells -quiet */$pattern] {
    if { ![string match HB* [get_name $cell]] } {
      lappend dont_use [get_name $cell]
    }
  }
}
set ::env(DONT_USE_CELLS) [lsort -unique $dont_use]
unset_dont_use [get_lib_cells */HB*]
