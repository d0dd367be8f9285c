read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# BOXES OF THE NEW CELLS
# One line per new cell: flop or gate, then its box in database units. Fill is left out.
set block [ord::get_db_block]
set boxes [open $::env(PICTURE_BOXES) w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^(u_regs\.event_mask|u_formatter\.mask_core|u_formatter\.empty_copy)} $name] } {
    set kind flop
  } elseif { [string match eco1_* $name] && ![string match eco1_fill* $name] } {
    set kind gate
  } else {
    continue
  }
  set box [$inst getBBox]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  incr count
}
close $boxes
puts "picture boxes: $count"
