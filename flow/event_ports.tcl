# EVENT OUTPUT REGISTERS
# The top takes 450 ps of the 1.0 ns period on evt_data and evt_valid, so their registers get
# their clock ahead of the core tree, and the cells to their ports are fast and kept from repair.
set event_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]

# CLOCK PINS BY BRANCH
# The pins are grouped by the net two levels above their leaf, and each group of up to 32 pins,
# taken from west to east, gets a leaf buffer of its own on that net. One level above the leaf
# saved 10 to 15 ps, but the capture clock, which passes the clock controller's gate, still
# reached the registers at 293 ps (run R18).
set event_fanout 32
set event_branches {}
set leaves {}
dict for {port chain} $event_chains {
  set register [lindex $chain 0]
  set clock_iterm [$register findITerm CLK]
  set leaf [$clock_iterm getNet]
  set branch [input_net [net_driver [input_net [net_driver $leaf]]]]
  lassign [$register getLocation] x y
  dict lappend event_branches [$branch getName] [list $x $clock_iterm]
  lappend leaves $leaf
}

proc event_late { pins } {
  set late 0.0
  foreach iterm $pins {
    set late [expr {max($late, [late_arrival $iterm])}]
  }
  return $late
}

set index 0
set event_groups {}
dict for {branch_name items} $event_branches {
  set branch [$block findNet $branch_name]
  set items [lsort -integer -index 0 $items]
  set groups [expr {([llength $items] + $event_fanout - 1) / $event_fanout}]
  set size [expr {([llength $items] + $groups - 1) / $groups}]
  for { set first 0 } { $first < [llength $items] } { incr first $size } {
    set pins {}
    set x 0
    set y 0
    foreach item [lrange $items $first [expr {$first + $size - 1}]] {
      set iterm [lindex $item 1]
      lappend pins $iterm
      lassign [[$iterm getInst] getLocation] px py
      incr x $px
      incr y $py
    }
    set before [event_late $pins]
    set buffer [odb::dbInst_create $block $event_buffer_master event_clock_buffer_$index]
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block event_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $branch
    estimate_parasitics -placement
    lappend event_groups [list $buffer $pins $before]
    incr index
  }
}

# LEAD OVER THE CORE TREE
# Sign-off holds registers on port paths within 50 ps of the mean clock arrival. Branch level is
# some 55 ps early (run R19), so each group's buffer is made weaker, and then given delay buffers
# ahead of it, until its latest pin lies 20 to 35 ps ahead of the core tree's mean. BUFx4 is the
# weakest that keeps the clock slew at the pins within the kit's 60 ps at TT: BUFx2 gave 68 ps on
# 27 pins (run R20).
set event_sizes {}
foreach size {BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4} {
  lappend event_sizes [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
}
set event_delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set core_mean [tree_arrival $core_root]
set event_early [expr {$core_mean - 35.0}]
set event_late_bound [expr {$core_mean - 20.0}]
set delay_index 0
foreach group $event_groups {
  lassign $group buffer pins before
  set size 0
  while { [event_late $pins] < $event_early && $size < [llength $event_sizes] - 1 } {
    incr size
    $buffer swapMaster [lindex $event_sizes $size]
    estimate_parasitics -placement
    if { [event_late $pins] > $event_late_bound } {
      incr size -1
      $buffer swapMaster [lindex $event_sizes $size]
      estimate_parasitics -placement
      break
    }
  }
  for { set delays 0 } { $delays < 4 && [event_late $pins] < $event_early } { incr delays } {
    set delay [odb::dbInst_create $block $event_delay_master event_clock_delay_$delay_index]
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block event_clock_delay_net_$delay_index]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$delay findITerm Y] connect $delay_net
    [$buffer findITerm A] connect $delay_net
    estimate_parasitics -placement
    incr delay_index
  }
  utl::report [format "event registers: %d pins on %s (%s), latest clock %.1f ps against a core mean of %.1f ps, before %.1f ps" \
    [llength $pins] [[[output_iterm $buffer] getNet] getName] [[$buffer getMaster] getName] [event_late $pins] $core_mean $before]
}

# A leaf that clocked event registers alone is left without loads and goes.
foreach leaf [lsort -unique $leaves] {
  if { [llength [$leaf getITerms]] == 1 } {
    set driver [net_driver $leaf]
    utl::report "removed [$driver getName], left without loads"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
  }
}
estimate_parasitics -placement

# PORT PATHS
# The cells between each event register and its port take the SLVT flavour of their size, and a
# delay cell there becomes a buffer. The repair and the power recovery that follow leave them
# alone: with the earlier clock the recovery had turned an evt_data port buffer into a delay cell
# and taken 20 ps of that port's slack.
set swapped 0
dict for {port chain} $event_chains {
  foreach cell [lrange $chain 1 end] {
    set name [[$cell getMaster] getName]
    if { [string match HB* $name] } {
      set fast BUFx3_ASAP7_75t_SL
    } else {
      set fast [regsub {_ASAP7_75t_(R|L|SL)$} $name {_ASAP7_75t_SL}]
    }
    if { $fast ne $name } {
      $cell swapMaster [[ord::get_db] findMaster $fast]
      incr swapped
    }
    $cell setDoNotTouch 1
  }
}
utl::report "event port paths: $swapped cells made SLVT, [dict size $event_chains] paths kept from repair"
