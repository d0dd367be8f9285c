# OPTIONS
# A register that drives a register file input or a scan link may be SLVT only where its hold
# slack covers the kept 10 ps and the 15 ps that SLVT takes from a launch at FF.
set count 5
set margin 25.0
while { [string match -* [lindex $argv 0]] } {
  switch -- [lindex $argv 0] {
    -count { set count [lindex $argv 1] }
    -margin { set margin [lindex $argv 1] }
    default { puts stderr "FAIL hold table: unknown option [lindex $argv 0]"; exit 1 }
  }
  set argv [lrange $argv 2 end]
}
if { [llength $argv] != 1 } {
  puts stderr "FAIL hold table: give one sign-off run folder"
  exit 1
}
set run [lindex $argv 0]
set failures {}

proc threshold { master } {
  foreach {suffix name} {_SL SLVT _L LVT _R RVT} {
    if { [string match *${suffix} $master] } {
      return $name
    }
  }
  return ?
}

puts ".. Written by scripts/hold_table.tcl from $run."
puts ""
puts "Worst hold into register file inputs and scan links (FF)"
puts "========================================================"
puts ""
puts "Each row is the worst hold slack at the fast corner of one mode into one kind of endpoint, from"
puts "sign-off's slack list, with the launching register's cell. A launching register that is SLVT with"
puts "less than $margin ps fails."
foreach mode {func shift capture} {
  set file [file join $run timing $mode FF sta.tsv]
  if { [catch { open $file } channel] } {
    lappend failures "cannot read $file"
    continue
  }
  set master_of [dict create]
  set rows {macro {} link {}}
  set lines 0
  while { [gets $channel line] >= 0 } {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      cell {
        foreach inst [lrange $fields 3 end] {
          dict set master_of $inst [lindex $fields 1]
        }
      }
      slack {
        if { [lindex $fields 1] ne "min" || [lindex $fields 2] ne "hold" } {
          continue
        }
        lassign [lrange $fields 4 6] slack endpoint startpoint
        if { ![string is double -strict $slack] } {
          lappend failures "$file: cannot read slack line '$line'"
          continue
        }
        incr lines
        if { [string match */SI $endpoint] } {
          set kind link
        } elseif { [string match *u_macro* $endpoint] } {
          set kind macro
        } else {
          continue
        }
        dict lappend rows $kind [list [expr {$slack * 1000.0}] $endpoint $startpoint]
      }
    }
  }
  close $channel
  if { $lines == 0 } {
    lappend failures "$file holds no hold slack line"
    continue
  }
  puts ""
  set title "Hold in $mode mode at FF"
  puts $title
  puts [string repeat - [string length $title]]
  puts ""
  set table {}
  foreach kind {macro link} {
    set sorted [lsort -real -index 0 [dict get $rows $kind]]
    if { [llength $sorted] == 0 } {
      continue
    }
    foreach row [lrange $sorted 0 [expr {$count - 1}]] {
      lassign $row slack endpoint startpoint
      set register [regsub {/[A-Z]+$} $startpoint {}]
      set master [expr {[dict exists $master_of $register] ? [dict get $master_of $register] : "port or latch"}]
      set vt [threshold $master]
      lappend table [list [expr {$kind eq "macro" ? "register file" : "scan link"}] "``$startpoint``" "``$endpoint``" \
        [format %+.1f $slack] "$master ($vt)"]
      if { $vt eq "SLVT" && $slack < $margin } {
        lappend failures [format "%s: %s is SLVT and holds %.1f ps into %s" $mode $register $slack $endpoint]
      }
    }
  }
  set heads {Kind Startpoint Endpoint "Slack (ps)" "Launching cell"}
  set widths {}
  foreach head $heads {
    lappend widths [string length $head]
  }
  foreach row $table {
    set i 0
    foreach cell $row {
      lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
      incr i
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  puts $rule
  puts [join [lmap head $heads width $widths { format "%-*s" $width $head }] "  "]
  puts $rule
  foreach row $table {
    puts [join [lmap cell $row width $widths { format "%-*s" $width $cell }] "  "]
  }
  puts $rule
}
if { [llength $failures] } {
  foreach failure $failures {
    puts stderr "  $failure"
  }
  puts stderr "FAIL hold table: [llength $failures] problems"
  exit 1
}
exit 0
