#!/usr/bin/env tclsh

set buffer_pattern {^(BUF|INV|CKINV|HB[0-9])}
set number {-?[0-9]+\.[0-9]+}

proc fail {message} {
    puts stderr "FAIL worst paths: $message"
    exit 1
}

proc read_file {file} {
    if {![file isfile $file] || [catch {open $file} channel]} {
        fail "cannot read $file"
    }
    set text [read $channel]
    close $channel
    return $text
}

# OPTIONS
set count 5
set title "Worst timing paths"
while {[string match -* [lindex $argv 0]]} {
    set argv [lassign $argv option value]
    switch -- $option {
        -count { set count $value }
        -title { set title $value }
        default { fail "unknown option $option" }
    }
}
if {[llength $argv] != 1 || ![string is integer -strict $count] || $count < 1} {
    fail "usage: tclsh worst_paths.tcl ?-count N? ?-title TEXT? SIGNOFF_OUTPUT_DIR"
}
set run [file normalize [lindex $argv 0]]
if {![file isdirectory $run/timing]} {
    fail "$run has no timing folder"
}

# PATHS OF A TIMING REPORT
# Every line from the column rule down to the data arrival time must be understood, so that a
# change in the report format stops the table instead of dropping cells from the depth.
proc report_paths {file type} {
    global number
    set text [read_file $file]
    set blocks [split [string map [list "\nStartpoint: " \x01] "\n$text"] \x01]
    if {[string trim [lindex $blocks 0]] ne "" || [llength $blocks] < 2} {
        fail "$file does not begin with a path"
    }

    set paths {}
    foreach block [lrange $blocks 1 end] {
        set index [expr {[llength $paths] + 1}]
        if {![regexp {^(\S+)} $block -> start]
            || ![regexp {\nEndpoint: (\S+)} $block -> end]
            || ![regexp {\nPath Group: ([^\n]+)} $block -> group]
            || ![regexp {\nPath Type: (\S+)} $block -> path_type]
            || ![regexp "\\n\\s*($number)\\s+slack \\((MET|VIOLATED)\\)" $block -> slack]} {
            fail "$file: path $index has no startpoint, endpoint, group, type or slack"
        }
        if {$path_type ne $type} {
            fail "$file: path $index ($end) is of type $path_type, not $type"
        }
        set top [string first "\n-----" $block]
        set bottom [string first "data arrival time" $block]
        if {$top < 0 || $bottom < $top} {
            fail "$file: path $index ($end) has no data arrival"
        }

        set pins {}
        foreach line [lrange [split [string range $block $top $bottom] \n] 2 end-1] {
            if {[regexp "^\\s*(\[0-9\]+\\s+$number\\s+)?$number\\s+$number\\s+$number \[\\^v\] (\\S+) \\((\[^)\]+)\\)\$" \
                    $line -> loads pin cell]} {
                lappend pins [list $pin $cell]
            } elseif {![regexp "^\\s*$number\\s+$number\\s+(\[\\^v\] )?(clock \\S+ \\((rise|fall) edge\\)|clock source latency|clock network delay \\((ideal|propagated)\\)|input external delay|time given to startpoint)\$" $line]
                      && [string trim $line] ne ""} {
                fail "$file: path $index ($end), unparsed line '[string trim $line]'"
            }
        }

        # The launching pin is the last pin of the startpoint before the endpoint pin, which also
        # holds for a flop that feeds its own input.
        set last [lindex $pins end 0]
        set launch -1
        for {set position 0} {$position < [llength $pins] - 1} {incr position} {
            set pin [lindex $pins $position 0]
            if {$pin eq $start || [string first $start/ $pin] == 0} {
                set launch $position
            }
        }
        if {$launch < 0 || ($last ne $end && [string first $end/ $last] != 0)} {
            fail "$file: path $index ($start to $end) has no launching pin or endpoint pin"
        }

        set cells {}
        foreach entry [lrange $pins $launch+1 end-1] {
            lassign $entry pin cell
            dict set cells [string range $pin 0 [string last / $pin]-1] $cell
        }
        lappend paths [dict create start $start pin $last group [string trim $group] \
            slack [expr {1000.0 * $slack}] cells [dict values $cells]]
    }
    return $paths
}

# WORST ENDPOINTS OF THE SIGN-OFF LIST
# An endpoint timed in two path groups is listed once for each, and its worse slack is kept.
proc worst_endpoints {file side} {
    set worst {}
    set ended 0
    foreach line [split [read_file $file] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "end"} {
            set ended 1
        }
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} {
            continue
        }
        lassign [lrange $fields 4 6] slack pin start
        if {[llength $fields] != 7 || ![string is double -strict $slack] || $pin eq ""} {
            fail "$file: cannot read slack line '$line'"
        }
        set slack [expr {1000.0 * $slack}]
        if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
            dict set worst $pin [list $slack $pin $start]
        }
    }
    if {!$ended} {
        fail "$file has no end line, so it is incomplete"
    }
    return [lsort -real -index 0 [lsort -index 1 [dict values $worst]]]
}

proc table {rows} {
    set widths [lrepeat [llength [lindex $rows 0]] 0]
    foreach row $rows {
        set widths [lmap cell $row width $widths { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row $rows {
        lappend lines [string trimright [join [lmap cell $row width $widths { format %-*s $width $cell }] "  "]]
        if {[llength $lines] == 2} {
            lappend lines $rule
        }
    }
    lappend lines $rule
    return [join $lines \n]
}

# TABLES
set output {}
lappend output ".. Written by scripts/worst_paths.tcl from $run." ""
lappend output $title [string repeat = [string length $title]] ""
lappend output "Each table lists the $count worst endpoints of a mode over every path group,\
    one path to each, with the slack of sign-off's list (sta.tsv) and the cells of sign-off's\
    report. Depth counts the cells between the launching pin and the endpoint pin. Buffers counts\
    how many of those are buffers, inverters or hold buffers (BUF, INV, CKINV and HB cells)." ""

foreach mode {func shift capture} {
    foreach {check side type corner report} {setup max max SS setup.rpt hold min min FF hold.rpt} {
        set folder $run/timing/$mode/$corner
        set paths [report_paths $folder/$report $type]
        set endpoints [worst_endpoints $folder/sta.tsv $side]
        if {[llength $endpoints] < $count} {
            fail "$folder/sta.tsv lists [llength $endpoints] $check endpoints, fewer than $count"
        }
        if {[llength $paths] < $count} {
            fail "$folder/$report holds [llength $paths] paths, fewer than $count"
        }

        set rows [list {Startpoint Endpoint {Slack (ps)} Depth Buffers}]
        set rank 0
        foreach endpoint [lrange $endpoints 0 $count-1] {
            lassign $endpoint slack pin
            incr rank
            set found {}
            foreach path $paths {
                if {[dict get $path pin] eq $pin && ($found eq "" || [dict get $path slack] < [dict get $found slack])} {
                    set found $path
                }
            }
            if {$found eq ""} {
                fail "$folder/$report holds no path to $pin, number $rank of the $count worst $check endpoints"
            }

            # The report gives a tenth of a picosecond.
            if {abs([dict get $found slack] - $slack) > 0.06} {
                fail "$folder: $pin has [format %.1f [dict get $found slack]] ps in $report and\
                    [format %.1f $slack] ps in sta.tsv"
            }
            set cells [dict get $found cells]
            set buffers [lsearch -all -inline -regexp $cells $buffer_pattern]
            lappend rows [list ``[dict get $found start]`` ``$pin`` [format %+.1f $slack] \
                [llength $cells] [llength $buffers]]
        }

        set heading "[string totitle $check] in $mode mode at $corner"
        lappend output $heading [string repeat - [string length $heading]] "" [table $rows] ""
        set groups {}
        foreach path $paths {
            dict incr groups [dict get $path group]
        }
        set held [join [lmap {group paths_in_group} $groups { format "%s %d" $group $paths_in_group }] {, }]
        lappend output "The list holds [llength $endpoints] $check endpoints. $report holds\
            [llength $paths] paths by group ($held)." ""
    }
}
puts [join $output \n]
