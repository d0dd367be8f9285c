set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_side [expr {round($::env(MACRO_KEEPOUT_PIN_SIDE) * $dbu)}]
set other_side [expr {round($::env(MACRO_KEEPOUT_OTHER) * $dbu)}]

# MACRO KEEP-OUTS
# The keep-out is narrower on the side that carries the macro's pins, so that the channel
# between a facing pair keeps rows for tie and hold cells. The outer sides of the north row's two
# end macros keep 10 um more, because cells placed there reach the channel behind the macro only
# over it, where M6 is the only horizontal layer.
set row_end_extra [expr {round(10.0 * $dbu)}]
set core_top [[$block getCoreArea] yMax]
set row_ends {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == $core_top } {
    lappend row_ends [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set row_west [tcl::mathfunc::min {*}$row_ends]
set row_east [tcl::mathfunc::max {*}$row_ends]

set keepouts {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pins_west 0
  set pins_east 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin xMax] < $center_x } {
      incr pins_west
    } else {
      incr pins_east
    }
  }
  set west [expr {$pins_west > $pins_east ? $pin_side : $other_side}]
  set east [expr {$pins_east > $pins_west ? $pin_side : $other_side}]
  if { [$box yMax] == $core_top && [$box xMin] == $row_west } {
    set west [expr {$west + $row_end_extra}]
  }
  if { [$box yMax] == $core_top && [$box xMax] == $row_east } {
    set east [expr {$east + $row_end_extra}]
  }
  lappend keepouts [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $other_side}] \
    [expr {[$box xMax] + $east}] [expr {[$box yMax] + $other_side}]]
}

# ROW CUTTING
set minimum_row [expr {round(1.0 * $dbu)}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set blocked {}
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if { $y1 < [$row_box yMax] && $y2 > [$row_box yMin] && $x1 < [$row_box xMax] && $x2 > [$row_box xMin] } {
      lappend blocked [list $x1 $x2]
    }
  }
  if { [llength $blocked] == 0 } {
    continue
  }

  set name [$row getName]
  set site [$row getSite]
  set site_width [$site getWidth]
  set orient [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  set row_end [$row_box xMax]
  odb::dbRow_destroy $row

  set start $origin_x
  set segment 0
  foreach interval [concat [lsort -integer -index 0 $blocked] [list [list $row_end $row_end]]] {
    lassign $interval x1 x2
    set first [expr {$origin_x + int(ceil(($start - $origin_x) / double($site_width))) * $site_width}]
    set sites [expr {($x1 - $first) / $site_width}]
    if { $sites * $site_width >= $minimum_row } {
      odb::dbRow_create $block ${name}_$segment $site $first $origin_y $orient HORIZONTAL \
        $sites $site_width
      incr segment
    }
    set start [expr {max($start, $x2)}]
  }
}

# TAPS AND END CAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 -halo_width_y 0
