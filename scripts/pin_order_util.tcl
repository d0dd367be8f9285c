# Signal ports by die edge, each edge's ports in order along it: west to east on the north and
# south edges, south to north on the west and east edges.
proc pin_order_of_block { block } {
  set die [$block getDieArea]
  set found {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if { [$box yMin] == [$die yMin] } {
      lappend found [list south $x [$bterm getName]]
    } elseif { [$box yMax] == [$die yMax] } {
      lappend found [list north $x [$bterm getName]]
    } elseif { [$box xMin] == [$die xMin] } {
      lappend found [list west $y [$bterm getName]]
    } elseif { [$box xMax] == [$die xMax] } {
      lappend found [list east $y [$bterm getName]]
    } else {
      lappend found [list inside 0 [$bterm getName]]
    }
  }
  set lines {}
  foreach item [lsort -index 0 [lsort -integer -index 1 $found]] {
    lappend lines "[lindex $item 0] [lindex $item 2]"
  }
  return $lines
}
