# DESIGN
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# AREAS
# Utilization counts standard cells, taps and macros, and leaves out fill and decap cells.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { [$master getType] ne "CORE_SPACER" && ![string match "DECAP*" [$master getName]] } {
    set cell_area [expr {$cell_area + $area}]
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
if { [$die dx] == 0 || [$core dx] == 0 } {
  puts "FAIL outline: [file tail $::env(CHECK_DEF)] has no die or core area"
  exit 1
}

# REPORT
proc box_row { name box } {
  set width [expr {[$box dx] / $::dbu}]
  set height [expr {[$box dy] / $::dbu}]
  puts [format "%-6s %10.3f %10.3f %12.1f %8.3f" $name $width $height [expr {$width * $height}] \
    [expr {$width / $height}]]
}

puts ""
puts "Outline of [file tail $::env(CHECK_DEF)]"
puts [format "%-6s %10s %10s %12s %8s" "" "Width (um)" "Height" "Area (um2)" Aspect]
box_row Die $die
box_row Core $core

set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
puts ""
puts [format "%-24s %12.1f %7.2f%%" "Standard cells and taps" $cell_area [expr {100.0 * $cell_area / $core_area}]]
puts [format "%-24s %12.1f %7.2f%%" "Macros" $macro_area [expr {100.0 * $macro_area / $core_area}]]
puts [format "%-24s %12.1f %7.2f%%" "Utilization" [expr {$cell_area + $macro_area}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts ""

# FROZEN OUTLINE
# The frozen die is given as width and height in um, and must match to the database unit.
set die_size [format "%.3f x %.3f um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
if { ![info exists ::env(OUTLINE_DIE)] || $::env(OUTLINE_DIE) eq "" } {
  puts "PASS outline: die $die_size, no frozen outline given"
  exit 0
}
lassign $::env(OUTLINE_DIE) frozen_width frozen_height
if { [$die dx] != round($frozen_width * $dbu) || [$die dy] != round($frozen_height * $dbu) } {
  puts "FAIL outline: die $die_size, frozen outline $frozen_width x $frozen_height um"
  exit 1
}
puts "PASS outline: die $die_size matches the frozen outline"
exit 0
