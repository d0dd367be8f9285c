# DESIGN
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set slvt_limit $::env(VT_SLVT_LIMIT)

# CELLS BY THRESHOLD
# Fill, decap, tap and end cells carry no logic and are counted apart. The limit applies to
# the remaining standard cells.
set logic_total 0
set logic_area 0.0
set physical 0
foreach vt {R L SL} {
  set count($vt) 0
  set area($vt) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} \
    || [string match "DECAP*" [$master getName]] || [string match "TAPCELL*" [$master getName]] } {
    incr physical
    continue
  }
  if { ![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] } {
    puts "FAIL vt share: cell [$inst getName] has master [$master getName] of no known threshold"
    exit 1
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  incr count($vt)
  set area($vt) [expr {$area($vt) + $cell_area}]
  incr logic_total
  set logic_area [expr {$logic_area + $cell_area}]
}

if { $logic_total == 0 } {
  puts "FAIL vt share: no standard cells in [file tail $::env(CHECK_DEF)]"
  exit 1
}

# REPORT
puts ""
puts "Threshold voltage shares of [file tail $::env(CHECK_DEF)]"
puts [format "%-6s %8s %8s %12s %8s" Vt Cells Share "Area (um2)" Share]
foreach {vt name} {SL SLVT L LVT R RVT} {
  puts [format "%-6s %8d %7.2f%% %12.1f %7.2f%%" $name $count($vt) \
    [expr {100.0 * $count($vt) / $logic_total}] $area($vt) [expr {100.0 * $area($vt) / $logic_area}]]
}
puts [format "%-6s %8d %8s %12.1f" Total $logic_total "" $logic_area]
puts "Physical-only cells (fill, decap, tap) not counted: $physical"
puts ""

set slvt_share [expr {100.0 * $count(SL) / $logic_total}]
if { $slvt_share > $slvt_limit } {
  puts [format "FAIL vt share: SLVT is %.2f%% of cells, over %s%%" $slvt_share $slvt_limit]
  exit 1
}
puts [format "PASS vt share: SLVT is %.2f%% of cells, within %s%%" $slvt_share $slvt_limit]
exit 0
