set script_dir [file dirname [info script]]
source [file join $script_dir .. flow scan_util.tcl]

set corner [string toupper $::env(SCAN_ENABLE_CORNER)]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if { $spef eq "" || ![file readable $spef] } {
  puts "Scan enable arrival, $corner corner"
  puts "FAIL scan enable: $corner corner, no parasitics at '$spef'"
  exit 1
}

# DESIGN
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# CONSTRAINTS
# The tester changes scan_en at a falling edge of scan_clk, so both ports start at time zero of
# one virtual clock, and every arrival counts from that edge at the pins. The loads are set
# before the parasitics are read, or the timer would not apply them.
create_clock -name tester -period $::env(SCAN_CLK_PERIOD)
set_input_delay 0 -clock tester [get_ports {scan_en scan_clk}]
source [file join $script_dir .. constraints environment.tcl]

# PARASITICS
read_spef $spef

# REPEATER TREES
# A sink is the first pin past the port's buffers and inverters, kept with the count of
# inverters on its way. The drivers passed are kept for the annotation check.
proc repeater_kind { master } {
  set name [$master getName]
  if { ![info exists ::repeater_kind($name)] } {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set ::repeater_kind($name) ""
    if { $cell ne "" && [get_property $cell is_inverter] } {
      set ::repeater_kind($name) inverter
    } elseif { $cell ne "" && [get_property $cell is_buffer] } {
      set ::repeater_kind($name) buffer
    }
  }
  return $::repeater_kind($name)
}

proc tree_sinks { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    return {}
  }
  set queue [list [list [$bterm getNet] 0 $port]]
  set sinks {}
  while { [llength $queue] } {
    set queue [lassign $queue entry]
    lassign $entry net inversions driver
    lappend ::tree_drivers $driver
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set kind [repeater_kind [$inst getMaster]]
      if { $kind eq "" } {
        lappend sinks [list $iterm $inversions]
        continue
      }
      set depth [expr {$inversions + ($kind eq "inverter")}]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend queue [list [$output getNet] $depth "[$inst getName]/[[$output getMTerm] getName]"]
        }
      }
    }
  }
  return $sinks
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Arrival at a sink for a change at the port, as "latest" (max) or "earliest" (min). An
# unreached pin gives an empty value.
proc arrival { sink change figure } {
  lassign $sink iterm inversions
  set edge [expr {(($change eq "rise") == ($inversions % 2 == 0)) ? "rise" : "fall"}]
  set min_max [expr {$figure eq "latest" ? "max" : "min"}]
  set value [get_property [sta::find_pin [pin_name $iterm]] arrival_${min_max}_$edge]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    return ""
  }
  return $value
}

# Latest or earliest arrival over a list of sinks, with the count of sinks not reached.
proc extreme { sinks change figure } {
  set result ""
  set unreached 0
  foreach sink $sinks {
    set value [arrival $sink $change $figure]
    if { $value eq "" } {
      incr unreached
    } elseif { $result eq "" || ($figure eq "latest" ? $value > $result : $value < $result) } {
      set result $value
    }
  }
  return [list $result $unreached]
}

# SINKS
set tree_drivers {}
set scan_en_sinks [tree_sinks scan_en]
set scan_clk_sinks [tree_sinks scan_clk]

foreach sink $scan_clk_sinks {
  set scan_clk_input([[lindex $sink 0] getInst]) $sink
}

set se_sinks {}
array set functional_gate_sinks {}
set gate_names {}
set sync_domains {}
set others {}
foreach sink $scan_en_sinks {
  set iterm [lindex $sink 0]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [[$iterm getMTerm] getName] eq "SE" && [$master findMTerm SI] ne "NULL" } {
    lappend se_sinks $sink
    continue
  }

  # A cell that both ports reach is a test clock gate.
  if { [info exists scan_clk_input($inst)] } {
    set name [$inst getName]
    lappend gate_names $name
    set gate_sink($name) $sink
    set gate_clock($name) $scan_clk_input($inst)
    continue
  }

  # A clock gate on a tree below a clock mux is a functional gate, and scan_en is its test enable.
  set clock_pin [$inst findITerm CLK]
  if { [regexp {^ICG} [$master getName]] && [[$iterm getMTerm] getName] eq "SE" && $clock_pin ne "NULL" } {
    set domain [clock_domain [clock_root $clock_pin]]
    if { [regexp {^cell } [clock_root $clock_pin]] && $domain ne "" } {
      lappend functional_gate_sinks($domain) $sink
      set functional_reached([$inst getName]) 1
      continue
    }
  }

  # A flop clocked straight from a fast clock port is a clock controller's synchronizer.
  if { $clock_pin ne "NULL" && [regexp {^port (clk_core|clk_tap)$} [clock_root $clock_pin] -> domain] } {
    if { [lsearch -exact $sync_domains $domain] < 0 } {
      lappend sync_domains $domain
    }
    lappend sync_sinks($domain) $sink
    continue
  }
  lappend others [pin_name $iterm]
}

set scan_flops 0
set functional_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SE] ne "NULL" && [$master findMTerm SI] ne "NULL" } {
    incr scan_flops
  }
  if { [regexp {^ICG} [$master getName]] && [regexp {^cell } [clock_root [$inst findITerm CLK]]] } {
    lappend functional_gates [$inst getName]
  }
}
set functional_domains [lsort [array names functional_gate_sinks]]
set functional_count 0
foreach domain $functional_domains {
  incr functional_count [llength $functional_gate_sinks($domain)]
}

# ANNOTATION
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set annotation_parsed 0
foreach line [split $annotation "\n"] {
  if { [regexp {^Found \d+ unannotated drivers} $line] } {
    set annotation_parsed 1
  } elseif { [regexp {^\s+(\S+)\s*$} $line -> name] } {
    set unannotated([string map {\\ {}} $name]) 1
  }
}
set unannotated_drivers 0
foreach driver $tree_drivers {
  if { [info exists unannotated([string map {\\ {}} $driver])] } {
    incr unannotated_drivers
  }
}

# WINDOWS
# Setup uncertainty is 3% of each period and hold uncertainty 10 ps. The allowance covers the
# setup or hold time at a sink, and the insertion limit is taken as the latest clock arrival at
# a synchronizer and at the flops, with no credit for the earliest.
set scan_period $::env(SCAN_CLK_PERIOD)
set half [expr {$scan_period / 2.0}]
set scan_uncertainty [expr {0.03 * $scan_period}]
set hold_uncertainty 10.0
set allowance $::env(SCAN_ENABLE_ALLOWANCE)
set insertion $::env(CLOCK_INSERTION_LIMIT)
set capture_gap $::env(SCAN_ENABLE_CAPTURE_GAP)
set period(clk_core) $::env(CORE_CLK_PERIOD)
set period(clk_tap) $::env(TAP_CLK_PERIOD)

set rows {}
set failures {}

# Each row is a sink, the change at the port, the figure, its arrival, the relation and the bound.
proc judge { sink_name change figure value relation bound } {
  if { $value eq "" || $bound eq "" } {
    lappend ::failures "$sink_name $change $figure: no arrival"
    lappend ::rows [list $sink_name $change $figure - $relation - -]
    return
  }
  set slack [expr {$relation eq "<=" ? $bound - $value : $value - $bound}]
  lappend ::rows [list $sink_name $change $figure $value $relation $bound $slack]
  if { $slack < 0 } {
    lappend ::failures [format "%s %s %s %.1f ps against %s %.1f ps" $sink_name $change $figure $value $relation $bound]
  }
}

# SE pins
lassign [extreme $se_sinks rise latest] se_rise_latest se_unreached
judge "SE pins" rise latest $se_rise_latest <= [expr {$half - $scan_uncertainty - $allowance}]
foreach change {rise fall} {
  lassign [extreme $se_sinks $change earliest] value unreached
  set se_unreached [expr {max($se_unreached, $unreached)}]
  judge "SE pins" $change earliest $value >= [expr {$insertion + $hold_uncertainty + $allowance - $half}]
}

# Synchronizers and the first pulse
# The first pulse comes at least three fast cycles after the fall reaches a synchronizer. The
# second comes at most six cycles after it and, with one clk_core period for the paths into the
# clk_cfg domain, must pass before the scan_clk capture edge.
lassign [extreme $se_sinks fall latest] se_fall_latest unreached
set se_unreached [expr {max($se_unreached, $unreached)}]
foreach domain {clk_core clk_tap} {
  set name "$domain synchronizer"
  if { ![info exists sync_sinks($domain)] } {
    lappend failures "$name: not reached from scan_en"
    continue
  }
  set fast $period($domain)
  lassign [extreme $sync_sinks($domain) fall earliest] sync_earliest unreached_early
  lassign [extreme $sync_sinks($domain) fall latest] sync_latest unreached_late
  if { $unreached_early || $unreached_late } {
    lappend failures "$name: no arrival from scan_en"
    continue
  }
  lappend rows [list $name fall earliest $sync_earliest - - -]
  judge $name fall latest $sync_latest <= \
    [expr {$capture_gap - $scan_uncertainty - $allowance - $insertion - $period(clk_core) - 6 * $fast}]
  judge "SE pins ($domain pulse)" fall latest $se_fall_latest <= \
    [expr {$sync_earliest + 3 * $fast - 0.03 * $fast - $allowance - $insertion}]
}

# Test clock gates
# A rise of scan_en that reaches a gate ahead of the scan_clk fall passes a short pulse.
set clock_lines {}
foreach name $gate_names {
  lassign [extreme [list $gate_clock($name)] fall latest] clock_fall_latest unreached_fall
  lassign [extreme [list $gate_clock($name)] rise earliest] clock_rise_earliest unreached_rise
  if { $unreached_fall || $unreached_rise } {
    lappend failures "$name: no scan_clk arrival"
    continue
  }
  lappend clock_lines [format "  %s: scan_clk fall latest %.1f, rise earliest %.1f" $name $clock_fall_latest $clock_rise_earliest]
  judge $name rise earliest [lindex [extreme [list $gate_sink($name)] rise earliest] 0] >= \
    [expr {$clock_fall_latest + $hold_uncertainty}]
  foreach change {rise fall} {
    judge $name $change latest [lindex [extreme [list $gate_sink($name)] $change latest] 0] <= \
      [expr {$clock_rise_earliest + $half - $scan_uncertainty}]
  }
}

# Functional clock gates
# In shift a gate's latch is open while its clock is low, and scan_en must reach it before the
# gate's clock rises, which comes no earlier than the scan_clk rise at the port. Its hold side is
# that of the SE pins. In capture the fall must reach every gate of a fast domain before that
# domain's first pulse, and every gate of clk_cfg before the scan_clk capture edge.
set gate_unreached 0
foreach domain $functional_domains {
  set name "$domain gate SE pins"
  set gate_sinks $functional_gate_sinks($domain)
  lassign [extreme $gate_sinks rise latest] value unreached
  incr gate_unreached $unreached
  judge $name rise latest $value <= [expr {$half - $scan_uncertainty - $allowance}]
  foreach change {rise fall} {
    lassign [extreme $gate_sinks $change earliest] value unreached
    incr gate_unreached $unreached
    judge $name $change earliest $value >= [expr {$insertion + $hold_uncertainty + $allowance - $half}]
  }
  lassign [extreme $gate_sinks fall latest] value unreached
  incr gate_unreached $unreached
  if { $domain eq "clk_cfg" } {
    judge "$name (capture edge)" fall latest $value <= [expr {$capture_gap - $scan_uncertainty - $allowance - $insertion}]
  } elseif { [info exists sync_sinks($domain)] } {
    set fast $period($domain)
    lassign [extreme $sync_sinks($domain) fall earliest] sync_earliest unreached_early
    judge "$name ($domain pulse)" fall latest $value <= \
      [expr {$sync_earliest + 3 * $fast - 0.03 * $fast - $allowance - $insertion}]
  } else {
    lappend failures "$name: no window for the domain"
  }
}

# COVERAGE
set expected_test_gates $::env(SCAN_ENABLE_TEST_GATES)
set expected_functional_gates $::env(SCAN_ENABLE_FUNCTIONAL_GATES)
set cut_gates {}
foreach gate $functional_gates {
  if { ![info exists functional_reached($gate)] } {
    lappend cut_gates $gate
  }
}
if { [llength $cut_gates] } {
  lappend failures "scan_en reaches the SE pin of [expr {[llength $functional_gates] - [llength $cut_gates]}] of [llength $functional_gates] functional clock gates, first missed [lindex $cut_gates 0]"
}
if { $functional_count != $expected_functional_gates } {
  lappend failures "$functional_count functional clock gates found, $expected_functional_gates expected"
}
if { $gate_unreached } {
  lappend failures "$gate_unreached functional gate SE arrivals missing"
}
if { [llength $se_sinks] == 0 } {
  lappend failures "no SE pin reached from scan_en"
}
if { [llength $se_sinks] != $scan_flops } {
  lappend failures "scan_en reaches [llength $se_sinks] SE pins of $scan_flops scan flops"
}
if { $se_unreached } {
  lappend failures "$se_unreached SE pins without an arrival from scan_en"
}
if { [llength $gate_names] != $expected_test_gates } {
  lappend failures "[llength $gate_names] test clock gates found, $expected_test_gates expected"
}
if { [llength $others] } {
  lappend failures "scan_en reaches [llength $others] pins outside every window, first [lindex $others 0]"
}
if { !$annotation_parsed } {
  lappend failures "no parasitic annotation report"
}
if { $unannotated_drivers } {
  lappend failures "$unannotated_drivers drivers of the scan_en and scan_clk trees without parasitics"
}

# REPORT
puts ""
puts "Scan enable arrival, $corner corner, parasitics from [file tail $spef] (ps after the scan_clk fall at the pins)"
puts [format "Sinks of scan_en: %d SE pins of %d scan flops, %d synchronizers, %d test clock gates, %d others" \
  [llength $se_sinks] $scan_flops [llength [concat {*}[lmap domain $sync_domains {set sync_sinks($domain)}]]] \
  [llength $gate_names] [llength $others]]
if { [llength $functional_gates] || $expected_functional_gates } {
  puts [format "Functional clock gates: %d, SE reached on %d (%s)" [llength $functional_gates] $functional_count \
    [join [lmap domain $functional_domains {format "%s %d" $domain [llength $functional_gate_sinks($domain)]}] ", "]]
}
puts [format "Repeater tree drivers: %d, %d without parasitics" [llength $tree_drivers] $unannotated_drivers]
foreach line $clock_lines {
  puts $line
}
puts ""
puts [format "%-42s %-6s %-8s %9s %2s %9s %9s" Sink Change Figure Arrival "" Bound Slack]
set least ""
foreach row $rows {
  lassign $row name change figure value relation bound slack
  if { $slack eq "-" } {
    puts [format "%-42s %-6s %-8s %9s %2s %9s %9s" $name $change $figure \
      [expr {$value eq "-" ? "-" : [format %.1f $value]}] $relation $bound $slack]
    continue
  }
  puts [format "%-42s %-6s %-8s %9.1f %2s %9.1f %9.1f" $name $change $figure $value $relation $bound $slack]
  if { $least eq "" || $slack < $least } {
    set least $slack
  }
}
puts ""
foreach failure $failures {
  puts "  $failure"
}
if { [llength $failures] } {
  set count [llength $failures]
  puts "FAIL scan enable: $corner corner, $count [expr {$count == 1 ? "item" : "items"}] failed"
  exit 1
}
puts [format "PASS scan enable: %s corner, %d windows met, least slack %.1f ps" $corner \
  [llength [lsearch -all -inline -not -index 6 $rows -]] $least]
exit 0
