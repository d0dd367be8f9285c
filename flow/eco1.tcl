source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/fastroute.tcl
source [file join [file dirname [info script]] global_route.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $::env(ECO1_REPORT_DIR)
file mkdir $report_dir

# RELEASE CELLS AND NETS
set release_insts {}
foreach inst [$block getInsts] {
  dict set release_insts [$inst getName] [[$inst getMaster] getName]
}
set release_nets {}
foreach net [$block getNets] {
  dict set release_nets [$net getName] 1
}

# The fill cells are taken out for the edit and put back where no new cell lands. The router
# follows every net that changes from here on.
set fill_cells {}
foreach inst [$block getInsts] {
  lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
set fill_cells [lmap fill $fill_cells { expr { [$block findInst [lindex $fill 0]] eq "NULL" ? $fill : [continue] } }]
foreach fill $fill_cells {
  dict unset release_insts [lindex $fill 0]
}
utl::report "ECO fill cells taken out: [llength $fill_cells]"
global_route -start_incremental

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    utl::error ECO 1 "no instance $name"
  }
  return $inst
}

proc find_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    utl::error ECO 2 "no net $name"
  }
  return $net
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error ECO 3 "[$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc flop { name } {
  return [find_inst "$name\$_DFF_P_"]
}

# FORMATTER LOADS OF THE SCOREBOARD'S OUTPUT REGISTERS
# The scoreboard's event registers also feed the statistics counters and the scan chain, which
# keep reading them. A load moves to the formatter's new inputs when every register that it
# reaches is a formatter register, by its D pin. A buffer or inverter whose whole fan-out moves
# moves with it, so that no cell of the release is left without loads. Found before any edit.
proc sequential { inst } {
  return [expr { [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]] }]
}

proc output_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# 1: reaches formatter registers' D pins only, 0: no formatter register, -1: both
proc reach { inst } {
  set seen {}
  set todo [list $inst]
  set formatter 0
  set other 0
  while { [llength $todo] } {
    set todo [lassign $todo current]
    if { [dict exists $seen [$current getName]] } {
      continue
    }
    dict set seen [$current getName] 1
    foreach net [output_nets $current] {
      if { [llength [$net getBTerms]] } {
        set other 1
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set load [$iterm getInst]
        if { [sequential $load] } {
          if { [string match u_formatter.* [$load getName]] && [[$iterm getMTerm] getName] eq "D" } {
            set formatter 1
          } else {
            set other 1
          }
        } else {
          lappend todo $load
        }
      }
    }
  }
  return [expr { $formatter && $other ? -1 : ($formatter ? 1 : 0) }]
}

# Returns the loads to move below net, each as {iterm polarity}, and whether all of them move.
proc formatter_loads { signal net polarity } {
  set moves {}
  set all 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [sequential $inst] } {
      if { [string match u_formatter.* [$inst getName]] && [[$iterm getMTerm] getName] eq "D" } {
        lappend moves [list $iterm $polarity]
      } else {
        set all 0
      }
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set next [expr { [string match INV* $master] ? !$polarity : $polarity }]
      lassign [formatter_loads $signal [lindex [output_nets $inst] 0] $next] below below_all
      if { $below_all && [llength $below] } {
        lappend moves [list $iterm $polarity]
      } else {
        lappend moves {*}$below
        set all 0
      }
    } else {
      set kind [reach $inst]
      if { $kind == 1 } {
        lappend moves [list $iterm $polarity]
      } elseif { $kind == 0 } {
        set all 0
      } else {
        utl::error ECO 8 "$signal: [$inst getName] feeds the formatter and other logic"
      }
    }
  }
  return [list $moves $all]
}

set moves {}
set signals [list ev0_valid ev1_valid]
for {set bit 0} {$bit < 128} {incr bit} {
  lappend signals "ev0_data\\\[$bit\\\]"
}
foreach signal $signals {
  set source [pin_net [flop "u_scoreboard.$signal"] QN]
  lassign [formatter_loads $signal $source 0] found all
  if { ![llength $found] } {
    utl::error ECO 9 "$signal has no formatter load"
  }
  foreach move $found {
    lappend moves [list $signal {*}$move]
  }
}
utl::report "ECO formatter loads to move: [llength $moves]"

# NEW CELLS
# Each cell of the change is named eco1_NAME, drives the net eco1_NAME_y, and is given by its
# master and its input nets by pin.
set touched_nets {}
set new_insts {}

proc touch { net } {
  dict set ::touched_nets [$net getName] $net
}

proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error ECO 4 "[[$inst getMaster] getName] has no pin $pin"
  }
  if { [$iterm getNet] ne "NULL" } {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc gate { master name args } {
  set cell [$::db findMaster $master]
  if { $cell eq "NULL" } {
    utl::error ECO 5 "no master $master"
  }
  set inst [odb::dbInst_create $::block $cell eco1_$name]
  if { $inst eq "NULL" } {
    utl::error ECO 6 "eco1_$name exists"
  }
  lappend ::new_insts $inst
  foreach {pin net} $args {
    connect $inst $pin $net
  }
  set out [odb::dbNet_create $::block eco1_${name}_y]
  connect $inst Y $out
  return $out
}

proc register { master name d } {
  set cell [$::db findMaster $master]
  set inst [odb::dbInst_create $::block $cell $name]
  if { $inst eq "NULL" } {
    utl::error ECO 7 "$name exists"
  }
  lappend ::new_insts $inst
  connect $inst D $d
  set qn [odb::dbNet_create $::block "eco1_qn_[regsub -all {[^A-Za-z0-9]+} $name _]"]
  connect $inst QN $qn
  return $inst
}

set flop_master SDFHx1_ASAP7_75t_R

# RESET AND ADDRESS OF THE REGISTER BLOCK
# The register block's reset is the synchronizer's output after the test-mode select. Of its
# buffered copies, the true one nearest the read data registers is taken.
proc reset_copies { net polarity } {
  set copies [list [list $net $polarity]]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV)} $master] } {
      set next [expr { [string match INV* $master] ? !$polarity : $polarity }]
      lappend copies {*}[reset_copies [pin_net $inst Y] $next]
    }
  }
  return $copies
}

proc distance_to { net x y } {
  set box [$net getTermBBox]
  set dx [expr { max(0, max([$box xMin] - $x, $x - [$box xMax])) }]
  set dy [expr { max(0, max([$box yMin] - $y, $y - [$box yMax])) }]
  return [expr { $dx + $dy }]
}

set read_flop [find_inst {u_regs.axi_rdata\[1\]$_DFFE_PP_}]
lassign [$read_flop getLocation] regs_x regs_y
set cfg_rst {}
foreach copy [reset_copies [find_net u_clocking.u_cfg_reset_sync.rst] 1] {
  lassign $copy net polarity
  if { $polarity && ($cfg_rst eq {} || [distance_to $net $regs_x $regs_y] < [distance_to $cfg_rst $regs_x $regs_y]) } {
    set cfg_rst $net
  }
}

# Every input port drives one input buffer, whose output the new gates share.
proc port_net { name } {
  set net [find_net $name]
  set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  set buffer [[lindex $loads 0] getInst]
  if { [llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]] } {
    utl::error ECO 12 "$name has no single input buffer"
  }
  return [pin_net $buffer Y]
}

set aw_ready_qn [pin_net [find_inst {u_regs.aw_ready$_SDFF_PP0_}] QN]
set ar_ready_qn [pin_net [find_inst {u_regs.ar_ready$_SDFF_PP0_}] QN]
foreach port {awvalid wvalid arvalid wstrb[0] wstrb[1]} {
  set axi($port) [port_net axi_$port]
}
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set awaddr($bit) [port_net "axi_awaddr\[$bit\]"]
  set araddr($bit) [port_net "axi_araddr\[$bit\]"]
}
for {set bit 1} {$bit <= 9} {incr bit} {
  set wdata($bit) [port_net "axi_wdata\[$bit\]"]
}

# WRITE SELECT
# EVENT_MASK is word 4: address bits 11:5, 3 and 2 low and bit 4 high.
set write_high [gate OR5x1_ASAP7_75t_R write_high A $awaddr(11) B $awaddr(10) C $awaddr(9) D $awaddr(8) E $awaddr(7)]
set write_low [gate OR4x1_ASAP7_75t_R write_low A $awaddr(6) B $awaddr(5) C $awaddr(3) D $awaddr(2)]
set write_zero [gate NOR2x1_ASAP7_75t_R write_zero A $write_high B $write_low]
set write_both [gate NAND2x1_ASAP7_75t_R write_both A $axi(awvalid) B $axi(wvalid)]
set write_fire [gate NOR3x1_ASAP7_75t_R write_fire A $aw_ready_qn B $write_both C $cfg_rst]
set write_mask [gate AND3x1_ASAP7_75t_R write_mask A $write_fire B $awaddr(4) C $write_zero]
set write_mask_n [gate INVx1_ASAP7_75t_R write_mask_n A $write_mask]
set byte_write(0) [gate AND2x2_ASAP7_75t_R byte0_write A $write_mask B $axi(wstrb\[0\])]
set byte_write(1) [gate AND2x2_ASAP7_75t_R byte1_write A $write_mask B $axi(wstrb\[1\])]
set byte_hold(0) [gate INVx1_ASAP7_75t_R byte0_hold A $byte_write(0)]
set byte_hold(1) [gate INVx1_ASAP7_75t_R byte1_hold A $byte_write(1)]

# READ SELECT
# STATUS is word 3 and EVENT_MASK word 4.
set read_high [gate OR5x1_ASAP7_75t_R read_high A $araddr(11) B $araddr(10) C $araddr(9) D $araddr(8) E $araddr(7)]
set read_low4 [gate OR4x1_ASAP7_75t_R read_low4 A $araddr(6) B $araddr(5) C $araddr(3) D $araddr(2)]
set read_low3 [gate OR3x1_ASAP7_75t_R read_low3 A $araddr(6) B $araddr(5) C $araddr(4)]
set read_zero4 [gate NOR2x1_ASAP7_75t_R read_zero4 A $read_high B $read_low4]
set read_zero3 [gate NOR2x1_ASAP7_75t_R read_zero3 A $read_high B $read_low3]
set arvalid_n [gate INVx1_ASAP7_75t_R arvalid_n A $axi(arvalid)]
set read_fire [gate NOR3x1_ASAP7_75t_R read_fire A $ar_ready_qn B $arvalid_n C $cfg_rst]
set read_mask [gate AND3x1_ASAP7_75t_R read_mask A $read_fire B $araddr(4) C $read_zero4]
set read_mask_n [gate INVx1_ASAP7_75t_R read_mask_n A $read_mask]
set read_status [gate AND4x1_ASAP7_75t_R read_status A $read_fire B $araddr(3) C $araddr(2) D $read_zero3]

# EVENT_MASK REGISTER
# Bits 7:1 are written with strobe 0 and bits 9:8 with strobe 1. The next state is the held value
# or the written one, cleared by the reset.
set mask_flops {}
for {set bit 1} {$bit <= 9} {incr bit} {
  set byte [expr { $bit >= 8 }]
  set inst [register $flop_master "u_regs.event_mask\\\[$bit\\\]\$_DFFE_PP_" $cfg_rst]
  lappend mask_flops $inst
  set mask_q($bit) [gate INVx1_ASAP7_75t_R mask_q$bit A [pin_net $inst QN]]
  set select [gate AOI22x1_ASAP7_75t_R mask_select$bit A1 $byte_write($byte) A2 $wdata($bit) B1 $byte_hold($byte) B2 $mask_q($bit)]
  set next [gate NOR2x1_ASAP7_75t_R mask_next$bit A $select B $cfg_rst]
  connect $inst D $next
}

# CORE COPIES
# The mask is copied into clk_core beside the formatter, on every edge and without reset.
set core_flops {}
for {set bit 1} {$bit <= 9} {incr bit} {
  set inst [register $flop_master "u_formatter.mask_core\\\[$bit\\\]\$_DFF_P_" $mask_q($bit)]
  lappend core_flops $inst
  set mask_clear($bit) [pin_net $inst QN]
}

# WAITING FLAG
# The empty copy takes the next state of bit 4 of the free count, reset value included, from the
# same net as fmt_free[4].
set free4 [find_inst {u_formatter.fmt_free\[4\]$_DFF_P_}]
set empty_copy [register $flop_master {u_formatter.empty_copy$_DFF_P_} [pin_net $free4 D]]
lappend core_flops $empty_copy
set evt_valid_qn [pin_net [find_inst {u_formatter.evt_valid$_DFFE_PP_}] QN]
set empty [gate INVx1_ASAP7_75t_R empty A [pin_net $empty_copy QN]]
set waiting [gate NAND2x1_ASAP7_75t_R events_waiting A $empty B $evt_valid_qn]
set waiting_cells [lrange $new_insts end-1 end]

# READ DATA
# Word 4 reads the mask in bits 9:1 and word 3 the waiting flag in bit 2. Both were unmapped or 0
# in release 1.0, so the new terms are ORed into the read data registers' next state, and word 4
# no longer answers SLVERR.
for {set bit 1} {$bit <= 9} {incr bit} {
  set inst [find_inst "u_regs.axi_rdata\\\[$bit\\\]\$_DFFE_PP_"]
  set old [pin_net $inst D]
  if { $bit == 2 } {
    set new [gate AO221x1_ASAP7_75t_R rdata_next$bit A1 $read_mask A2 $mask_q($bit) B1 $read_status B2 $waiting C $old]
  } else {
    set new [gate AO21x1_ASAP7_75t_R rdata_next$bit A1 $read_mask A2 $mask_q($bit) B $old]
  }
  connect $inst D $new
}
set rresp [find_inst {u_regs.axi_rresp\[1\]$_DFFE_PP_}]
connect $rresp D [gate AND2x2_ASAP7_75t_R rresp_next A [pin_net $rresp D] B $read_mask_n]
set bresp [find_inst {u_regs.axi_bresp\[1\]$_DFFE_PP_}]
connect $bresp D [gate AND2x2_ASAP7_75t_R bresp_next A [pin_net $bresp D] B $write_mask_n]

# MASK LOOKUP
# A four-level select on the event code, from the scoreboard's output registers, gives whether
# the code's bit is clear. It reads the copies' inverted outputs as they are, because this path
# ends in the formatter's write enables, which had the least slack of its inputs. Codes 0 and 10
# to 15 are never masked.
proc lookup { event } {
  for {set bit 0} {$bit < 4} {incr bit} {
    set low($bit) [pin_net [flop "u_scoreboard.ev${event}_data\\\[$bit\\\]"] QN]
    set high($bit) [gate INVx2_ASAP7_75t_SL ev${event}_code$bit A $low($bit)]
  }
  upvar #0 mask_clear clear
  set pair0 [gate OR2x2_ASAP7_75t_SL ev${event}_pair0 A $low(0) B $clear(1)]
  set pair1 [gate AO22x1_ASAP7_75t_SL ev${event}_pair1 A1 $high(0) A2 $clear(3) B1 $low(0) B2 $clear(2)]
  set pair2 [gate AO22x1_ASAP7_75t_SL ev${event}_pair2 A1 $high(0) A2 $clear(5) B1 $low(0) B2 $clear(4)]
  set pair3 [gate AO22x1_ASAP7_75t_SL ev${event}_pair3 A1 $high(0) A2 $clear(7) B1 $low(0) B2 $clear(6)]
  set pair4 [gate AO22x1_ASAP7_75t_SL ev${event}_pair4 A1 $high(0) A2 $clear(9) B1 $low(0) B2 $clear(8)]
  set quad0 [gate AO22x1_ASAP7_75t_SL ev${event}_quad0 A1 $high(1) A2 $pair1 B1 $low(1) B2 $pair0]
  set quad1 [gate AO22x1_ASAP7_75t_SL ev${event}_quad1 A1 $high(1) A2 $pair3 B1 $low(1) B2 $pair2]
  set quad2 [gate OR2x2_ASAP7_75t_SL ev${event}_quad2 A $high(1) B $pair4]
  set oct0 [gate AO22x1_ASAP7_75t_SL ev${event}_oct0 A1 $high(2) A2 $quad1 B1 $low(2) B2 $quad0]
  set oct1 [gate OR2x2_ASAP7_75t_SL ev${event}_oct1 A $high(2) B $quad2]
  return [gate AOI22x1_ASAP7_75t_SL ev${event}_masked A1 $high(3) A2 $oct1 B1 $low(3) B2 $oct0]
}
set masked0 [lookup 0]
set masked1 [lookup 1]
set valid0_n [pin_net [flop u_scoreboard.ev0_valid] QN]
set valid1_n [pin_net [flop u_scoreboard.ev1_valid] QN]
set keep0 [gate NOR2x2_ASAP7_75t_SL keep0 A $valid0_n B $masked0]
set keep1 [gate NOR2x2_ASAP7_75t_SL keep1 A $valid1_n B $masked1]

# FORMATTER INPUTS
# The kept events move up: the first input takes the second event when the first is masked. The
# second input's data is the second event's, so only its valid changes. The 128 data selects
# have their own copy of the first keep, so that the valid path drives four gates only.
set replacement(ev0_valid,0) [gate NOR2x2_ASAP7_75t_SL in0_valid_n A $keep0 B $keep1]
set replacement(ev0_valid,1) [gate OR2x2_ASAP7_75t_SL in0_valid A $keep0 B $keep1]
set replacement(ev1_valid,0) [gate NAND2x1_ASAP7_75t_SL in1_valid_n A $keep0 B $keep1]
set replacement(ev1_valid,1) [gate AND2x2_ASAP7_75t_SL in1_valid A $keep0 B $keep1]
set select [gate NOR2x1_ASAP7_75t_R keep0_select A $valid0_n B $masked0]
set select_n [gate OR2x2_ASAP7_75t_R keep0_select_n A $valid0_n B $masked0]
for {set bit 0} {$bit < 128} {incr bit} {
  set ev0 [pin_net [flop "u_scoreboard.ev0_data\\\[$bit\\\]"] QN]
  set ev1 [pin_net [flop "u_scoreboard.ev1_data\\\[$bit\\\]"] QN]
  set replacement(ev0_data\\\[$bit\\\],0) [gate AO22x1_ASAP7_75t_R in0_data$bit A1 $select A2 $ev0 B1 $select_n B2 $ev1]
}

# MOVE THE FORMATTER LOADS
# A load under an odd number of inverters takes the replacement through an inverter of its own.
foreach move $moves {
  lassign $move signal iterm polarity
  if { ![info exists replacement($signal,$polarity)] } {
    set name "[regsub -all {[^A-Za-z0-9]+} $signal _]_true"
    set replacement($signal,$polarity) [gate INVx1_ASAP7_75t_R $name A $replacement($signal,0)]
  }
  connect [$iterm getInst] [[$iterm getMTerm] getName] $replacement($signal,$polarity)
}

# SCAN CHAINS
# The chain definition gives each chain's segments by clock domain. A new flop goes in ahead of
# an existing flop of its own domain that is not the first of its segment, and takes that flop's
# scan input and scan enable. Its clock is the leaf of the register that it sits beside, so that
# it shares that register's clock arrival. The clk_cfg flops join chain 0's clk_cfg segment one
# after another; the clk_core flops go one to a chain.
set chain_lines {}
set chain_file [open $::env(ECO1_CHAINS_IN)]
while { [gets $chain_file line] >= 0 } {
  lappend chain_lines $line
}
close $chain_file

set chain -1
set domain {}
set position 0
array set chain_flop {}
foreach line $chain_lines {
  if { [regexp {^chain (\d+) } $line -> chain] } {
    continue
  }
  if { [regexp {^\s+segment (\S+) (\d+)$} $line -> domain count] } {
    set position 0
    continue
  }
  if { [regexp {^end \S+$} $line] } {
    continue
  }
  if { [regexp {^\s+latch \S+$} $line] } {
    set position 0
    continue
  }
  if { [regexp {^\s+flop (\S+) inverting$} $line -> name] } {
    if { $position > 0 } {
      lappend chain_flop($chain,$domain) $name
    }
    incr position
    continue
  }
  utl::error ECO 10 "chain definition: cannot read '$line'"
}

proc nearest_flop { names x y } {
  set best {}
  set best_distance {}
  foreach name $names {
    lassign [[find_inst $name] getLocation] fx fy
    set distance [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $best eq {} || $distance < $best_distance } {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

proc insert_before { inst next_name clock } {
  set next [find_inst $next_name]
  connect $inst SI [pin_net $next SI]
  connect $inst SE [pin_net $next SE]
  connect $inst CLK $clock
  connect $next SI [pin_net $inst QN]
}

set inserted {}

set cfg_next [nearest_flop $chain_flop(0,clk_cfg) $regs_x $regs_y]
foreach inst $mask_flops {
  insert_before $inst $cfg_next [pin_net $read_flop CLK]
  lappend inserted [list $cfg_next [$inst getName]]
}

# Each clk_core flop sits by its loads: the copies by the scoreboard's code bits, the empty copy
# by fmt_free[4].
lassign [[flop {u_scoreboard.ev0_data\[0\]}] getLocation] lookup_x lookup_y
lassign [$free4 getLocation] free_x free_y
set free_chains {3 4 5 6 7 8 9 10 11 12}
# The copies hang on the leaves of the event code registers, each of which gains one sink at most.
set code_flops {}
foreach event {0 1} {
  foreach bit {0 1 2 3} {
    lappend code_flops [flop "u_scoreboard.ev${event}_data\\\[$bit\\\]"]
  }
}
lappend code_flops [flop u_scoreboard.ev0_valid]
set copy 0
foreach inst $core_flops {
  if { $inst eq $empty_copy } {
    set x $free_x
    set y $free_y
  } else {
    set x $lookup_x
    set y $lookup_y
  }
  set best {}
  foreach chain $free_chains {
    set name [nearest_flop $chain_flop($chain,clk_core) $x $y]
    lassign [[find_inst $name] getLocation] fx fy
    set distance [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $best eq {} || $distance < [lindex $best 2] } {
      set best [list $chain $name $distance]
    }
  }
  lassign $best chain next_name
  set free_chains [lsearch -all -inline -not -exact $free_chains $chain]
  if { $inst eq $empty_copy } {
    set clock [pin_net $free4 CLK]
  } else {
    set clock [pin_net [lindex $code_flops $copy] CLK]
    incr copy
  }
  insert_before $inst $next_name $clock
  lappend inserted [list $next_name [$inst getName]]
}

# New chain definition: each new flop is listed ahead of the flop that it precedes.
set ahead {}
foreach pair $inserted {
  lassign $pair next_name name
  dict lappend ahead $next_name $name
}
set lines {}
set added_in_chain 0
set added_in_segment 0
set header_at -1
set segment_at -1
proc close_segment {} {
  upvar lines lines segment_at segment_at added_in_segment added_in_segment
  if { $segment_at >= 0 } {
    regexp {^(\s+segment \S+ )(\d+)$} [lindex $lines $segment_at] -> head count
    lset lines $segment_at "$head[expr { $count + $added_in_segment }]"
  }
  set added_in_segment 0
}
proc close_chain {} {
  upvar lines lines header_at header_at added_in_chain added_in_chain
  if { $header_at >= 0 } {
    regexp {^(chain .* length )(\d+)$} [lindex $lines $header_at] -> head count
    lset lines $header_at "$head[expr { $count + $added_in_chain }]"
  }
  set added_in_chain 0
}
foreach line $chain_lines {
  if { [string match chain* $line] } {
    close_segment
    set segment_at -1
    close_chain
    set header_at [llength $lines]
  } elseif { [regexp {^\s+segment } $line] } {
    close_segment
    set segment_at [llength $lines]
  } elseif { [regexp {^\s+flop (\S+) inverting$} $line -> name] && [dict exists $ahead $name] } {
    foreach new [dict get $ahead $name] {
      lappend lines "  flop $new inverting"
      incr added_in_chain
      incr added_in_segment
    }
  }
  lappend lines $line
}
close_segment
close_chain

# CHAIN BALANCE
# The clk_cfg bits can only join chain 0's clk_cfg segment, which leaves chain 0 the longest.
# clk_core flops then leave a longer chain for another until the chains that hold clk_core flops
# differ by one flop at most, since the longest chain sets the shift cycles of every pattern. A
# flop that moves keeps its place and its clock leaf: it leaves the chain from between its
# neighbours, which then join, and goes in ahead of a flop of the other chain. A move is chosen by
# the wire that it adds, and only between flops within reach, so a chain hands flops on through
# its neighbours where the chain with room lies far away; each round takes the cheapest such path
# from the longest chain to a shortest one. A flop moves once at most; the first and last flop of
# a segment, the new flops and a flop whose successor takes its output through a buffer stay.
set chain_head {}
set chain_items {}
set chain_order {}
foreach line $lines {
  if { [regexp {^chain (\d+) (\S+) (\S+) length \d+$} $line -> chain scan_in scan_out] } {
    lappend chain_order $chain
    dict set chain_head $chain [list $scan_in $scan_out]
    dict set chain_items $chain {}
  } elseif { [regexp {^\s+segment (\S+) \d+$} $line -> domain] } {
    dict lappend chain_items $chain [list segment $domain]
  } elseif { [regexp {^\s+latch (\S+)$} $line -> name] } {
    dict lappend chain_items $chain [list latch $name]
  } elseif { [regexp {^\s+flop (\S+) inverting$} $line -> name] } {
    dict lappend chain_items $chain [list flop $name]
  } elseif { [regexp {^end (\S+)$} $line -> name] } {
    dict lappend chain_items $chain [list end $name]
  } else {
    utl::error ECO 12 "chain definition: cannot read '$line'"
  }
}
# The clk_core segment of each chain, in order.
set core_segment {}
foreach chain $chain_order {
  set domain {}
  set flops {}
  foreach item [dict get $chain_items $chain] {
    lassign $item kind name
    if { $kind eq "segment" } {
      set domain $name
    } elseif { $kind eq "latch" } {
      set domain {}
    } elseif { $kind eq "flop" && $domain eq "clk_core" } {
      lappend flops $name
    }
  }
  if { [llength $flops] } {
    dict set core_segment $chain $flops
  }
}
proc chain_length { chain } {
  set count 0
  foreach item [dict get $::chain_items $chain] {
    if { [lindex $item 0] eq "flop" } {
      incr count
    }
  }
  return $count
}
set core_chains [dict keys $core_segment]
set fixed_flops {}
foreach inst $new_insts {
  dict set fixed_flops [$inst getName] 1
}
set flop_at {}
foreach chain $core_chains {
  foreach name [dict get $core_segment $chain] {
    lassign [[find_inst $name] getLocation] x y
    dict set flop_at $name [list $x $y]
  }
}
proc flop_distance { a b } {
  lassign [dict get $::flop_at $a] ax ay
  lassign [dict get $::flop_at $b] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}
# Reach: flops in tiles of 8 um, searched two tiles around.
set tile [expr { 8 * [$block getDbUnitsPerMicron] }]
proc tile_of { name } {
  lassign [dict get $::flop_at $name] x y
  return [list [expr { $x / $::tile }] [expr { $y / $::tile }]]
}
# The places in a chain's clk_core segment, by tile: a flop goes in ahead of the flop at each.
proc chain_tiles { chain } {
  set tiles {}
  set flops [dict get $::core_segment $chain]
  for {set k 1} {$k < [llength $flops]} {incr k} {
    dict lappend tiles [tile_of [lindex $flops $k]] $k
  }
  return $tiles
}
# The cheapest move from chain 'from' into chain 'to': {cost flop next} or {}. Its cost is the
# wire that it adds, plus 20 um for the three nets that every move reroutes, so that a path of
# fewer moves wins.
set move_penalty [expr { 20 * [$block getDbUnitsPerMicron] }]
proc best_move { from to tiles } {
  set flops [dict get $::core_segment $from]
  set targets [dict get $::core_segment $to]
  set best {}
  for {set k 1} {$k < [llength $flops] - 1} {incr k} {
    set name [lindex $flops $k]
    if { [dict exists $::fixed_flops $name] } {
      continue
    }
    set inst [find_inst $name]
    set next [find_inst [lindex $flops [expr { $k + 1 }]]]
    if { [pin_net $next SI] ne [pin_net $inst QN] } {
      continue
    }
    lassign [tile_of $name] tx ty
    for {set dx -2} {$dx <= 2} {incr dx} {
      for {set dy -2} {$dy <= 2} {incr dy} {
        set key [list [expr { $tx + $dx }] [expr { $ty + $dy }]]
        if { ![dict exists $tiles $key] } {
          continue
        }
        foreach at [dict get $tiles $key] {
          set ahead [lindex $targets [expr { $at - 1 }]]
          set behind [lindex $targets $at]
          set cost [expr { $::move_penalty + [flop_distance $ahead $name] + [flop_distance $name $behind] - [flop_distance $ahead $behind] }]
          if { $best eq {} || $cost < [lindex $best 0] } {
            set best [list $cost $name $behind]
          }
        }
      }
    }
  }
  return $best
}
proc move_flop { name from to behind } {
  set flops [dict get $::core_segment $from]
  set k [lsearch -exact $flops $name]
  set inst [find_inst $name]
  set next [find_inst [lindex $flops [expr { $k + 1 }]]]
  connect $next SI [pin_net $inst SI]
  set target [find_inst $behind]
  connect $inst SI [pin_net $target SI]
  connect $target SI [pin_net $inst QN]
  dict set ::core_segment $from [lreplace $flops $k $k]
  set targets [dict get $::core_segment $to]
  set at [lsearch -exact $targets $behind]
  dict set ::core_segment $to [linsert $targets $at $name]
  dict set ::fixed_flops $name 1
  foreach chain [list $from $to] {
    set items [dict get $::chain_items $chain]
    if { $chain eq $from } {
      set k [lsearch -exact $items [list flop $name]]
      set items [lreplace $items $k $k]
    } else {
      set k [lsearch -exact $items [list flop $behind]]
      set items [linsert $items $k [list flop $name]]
    }
    dict set ::chain_items $chain $items
  }
  lappend ::chain_moves [list $name $from $to $behind]
}
set chain_moves {}
for {set round 0} {$round < 64} {incr round} {
  set longest {}
  set shortest {}
  foreach chain $core_chains {
    set length [chain_length $chain]
    if { $longest eq {} || $length > [chain_length $longest] } {
      set longest $chain
    }
    if { $shortest eq {} || $length < [chain_length $shortest] } {
      set shortest $chain
    }
  }
  set short_length [chain_length $shortest]
  if { [chain_length $longest] - $short_length <= 1 } {
    break
  }
  set tiles {}
  foreach chain $core_chains {
    dict set tiles $chain [chain_tiles $chain]
  }
  set edges {}
  foreach from $core_chains {
    foreach to $core_chains {
      if { $from ne $to } {
        set move [best_move $from $to [dict get $tiles $to]]
        if { $move ne {} } {
          dict set edges [list $from $to] $move
        }
      }
    }
  }
  # Cheapest path from the longest chain to any shortest chain.
  set cost [dict create $longest 0]
  set via [dict create $longest {}]
  set open [list $longest]
  set done {}
  while { [llength $open] } {
    set here [lindex $open 0]
    foreach chain $open {
      if { [dict get $cost $chain] < [dict get $cost $here] } {
        set here $chain
      }
    }
    set open [lsearch -all -inline -not -exact $open $here]
    dict set done $here 1
    foreach there $core_chains {
      if { [dict exists $done $there] || ![dict exists $edges [list $here $there]] } {
        continue
      }
      set total [expr { [dict get $cost $here] + [lindex [dict get $edges [list $here $there]] 0] }]
      if { ![dict exists $cost $there] || $total < [dict get $cost $there] } {
        dict set cost $there $total
        dict set via $there $here
        if { [lsearch -exact $open $there] < 0 } {
          lappend open $there
        }
      }
    }
  }
  set sink {}
  foreach chain $core_chains {
    if { [chain_length $chain] == $short_length && [dict exists $cost $chain]
         && ($sink eq {} || [dict get $cost $chain] < [dict get $cost $sink]) } {
      set sink $chain
    }
  }
  if { $sink eq {} } {
    utl::error ECO 13 "chain balance: no chain of $short_length flops within reach of chain $longest"
  }
  set path [list $sink]
  while { [lindex $path 0] ne $longest } {
    set path [linsert $path 0 [dict get $via [lindex $path 0]]]
  }
  # The moves along the path are made from its end, so that each flop that a chain passes on
  # was there before the round. Each move is found again on the chains as they then stand.
  for {set k [expr { [llength $path] - 2 }]} {$k >= 0} {incr k -1} {
    set from [lindex $path $k]
    set to [lindex $path [expr { $k + 1 }]]
    set move [best_move $from $to [chain_tiles $to]]
    if { $move eq {} } {
      utl::error ECO 15 "chain balance: no move left from chain $from to chain $to"
    }
    lassign $move move_cost name behind
    move_flop $name $from $to $behind
    utl::report "ECO chain balance: [lindex $chain_moves end], [expr { ($move_cost - $move_penalty) / double([$block getDbUnitsPerMicron]) }] um more wire"
  }
}
if { $round == 64 } {
  utl::error ECO 14 "chain balance did not end"
}
set lines {}
foreach chain $chain_order {
  lassign [dict get $chain_head $chain] scan_in scan_out
  lappend lines "chain $chain $scan_in $scan_out length [chain_length $chain]"
  set items [dict get $chain_items $chain]
  for {set k 0} {$k < [llength $items]} {incr k} {
    lassign [lindex $items $k] kind name
    if { $kind eq "segment" } {
      set count 0
      for {set m [expr { $k + 1 }]} {$m < [llength $items] && [lindex $items $m 0] eq "flop"} {incr m} {
        incr count
      }
      lappend lines "  segment $name $count"
    } elseif { $kind eq "end" } {
      lappend lines "end $name"
    } else {
      lappend lines "  $kind $name[expr { $kind eq "flop" ? " inverting" : "" }]"
    }
  }
}
set chain_file [open $::env(ECO1_CHAINS_OUT) w]
puts $chain_file [join $lines \n]
close $chain_file
foreach line $lines {
  if { [string match chain* $line] } {
    utl::report "ECO $line"
  }
}

# PLACEMENT
# Flops start at their anchors, and every other new cell at the mean place of the cells on its
# nets, a few times over. Clock, reset and scan enable nets, and nets of many loads, are left out
# of the mean until a cell has no other neighbour. The detailed placer then puts the new cells in free sites, with every cell of the
# release locked, and the fill cells that no new cell overlaps are put back as they were.

# The waiting flag's gates sit by evt_valid, whose output port path they load.
foreach inst $mask_flops {
  $inst setLocation $regs_x $regs_y
}
foreach inst $core_flops {
  if { $inst eq $empty_copy } {
    $inst setLocation $free_x $free_y
  } else {
    $inst setLocation $lookup_x $lookup_y
  }
}
lassign [[find_inst {u_formatter.evt_valid$_DFFE_PP_}] getLocation] valid_x valid_y
foreach inst $waiting_cells {
  $inst setLocation $valid_x $valid_y
}
set registers [concat $mask_flops $core_flops $waiting_cells]
set movable $new_insts
foreach inst $registers {
  set movable [lsearch -all -inline -not -exact $movable $inst]
}
set placed [dict create]
foreach inst $registers {
  dict set placed [$inst getName] 1
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $movable {
    set sx 0
    set sy 0
    set count 0
    set limit [expr { [dict exists $placed [$inst getName]] || $round < 4 ? 24 : 1000 }]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $limit } {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if { $peer eq $inst } {
          continue
        }
        if { [dict exists $release_insts [$peer getName]] || [dict exists $placed [$peer getName]] } {
          lassign [$peer getLocation] px py
          incr sx $px
          incr sy $py
          incr count
        }
      }
    }
    if { $count } {
      $inst setLocation [expr { $sx / $count }] [expr { $sy / $count }]
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_insts {
  if { ![dict exists $placed [$inst getName]] } {
    utl::error ECO 11 "[$inst getName] has no placed neighbour"
  }
  $inst setPlacementStatus PLACED
}

proc lock_release { status } {
  foreach inst [$::block getInsts] {
    if { [dict exists $::release_insts [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED} } {
      $inst setPlacementStatus $status
    }
  }
}
lock_release LOCKED
detailed_placement
lock_release PLACED

# ELECTRICAL REPAIR
# Only new cells and the nets whose pins changed may be buffered or resized.
foreach inst [$block getInsts] {
  if { [dict exists $release_insts [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [dict exists $release_nets [$net getName]] && ![dict exists $touched_nets [$net getName]] && ![$net isSpecial] } {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
lock_release LOCKED
detailed_placement
lock_release PLACED

# FILL
# A fill cell of the release goes back unless a new cell now covers one of its sites.
set taken {}
foreach inst [$block getInsts] {
  if { ![dict exists $release_insts [$inst getName]] } {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set fill_back 0
set fill_dropped {}
set restored {}
foreach fill $fill_cells {
  lassign $fill name master x y orient
  set cell [$db findMaster $master]
  set x_end [expr { $x + [$cell getWidth] }]
  set covered 0
  if { [dict exists $taken $y] } {
    foreach span [dict get $taken $y] {
      lassign $span low high
      if { $low < $x_end && $high > $x } {
        set covered 1
        break
      }
    }
  }
  if { $covered } {
    lappend fill_dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  dict set restored $name 1
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr fill_back
}
utl::report "ECO fill cells put back: $fill_back, covered by new cells: [llength $fill_dropped]"

# ROUTING
# Every net whose pins changed or moved loses its wires and is routed again.
set rerouted 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      touch [$iterm getNet]
    }
  }
}
foreach net [dict values $touched_nets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::report "ECO nets touched: [dict size $touched_nets], with release wires taken off: $rerouted"
global_route -end_incremental
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# FILL AND SUPPLIES
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
filler_placement -prefix eco1_fill_ $::env(FILL_CELLS)
global_connect
check_placement

# RECORD
set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $release_insts [$inst getName]] && ![dict exists $restored [$inst getName]] } {
    dict lappend added [[$inst getMaster] getName] [$inst getName]
  }
}
set record [open $report_dir/cells.txt w]
foreach master [lsort [dict keys $added]] {
  puts $record "$master [llength [dict get $added $master]]"
}
puts $record "fill cells covered [llength $fill_dropped]: [join $fill_dropped { }]"
puts $record "formatter loads moved [llength $moves]"
puts $record "nets touched [dict size $touched_nets]"
close $record

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# TIMING ON THE EXTRACTED LAYOUT
# One set of extraction rules serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $report_dir/eco1.spef
foreach corner {slow fast} {
  read_spef -corner $corner $report_dir/eco1.spef
}
utl::report "ECO timing after the route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
