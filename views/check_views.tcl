set views_dir $::env(VIEWS_DIR)
set models $::env(VIEWS_MODELS)
set modes $::env(VIEWS_MODES)
set spefs $::env(VIEWS_SPEFS)
set outline_die [expr {[info exists ::env(OUTLINE_DIE)] ? $::env(OUTLINE_DIE) : ""}]
lassign $outline_die die_width die_height
set cell_name bream_ftc
set failed {}

proc result {ok item text} {
  if { $ok } {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    lappend ::failed $item
  }
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# A pattern of an SDC or of the pin plan matches brackets literally.
proc pattern_match {pattern name} {
  return [string match [string map {[ \\[ ] \\] \\ \\\\} $pattern] $name]
}

# PORTS
# A port list is a dict from name to {direction msb lsb}, with msb and lsb empty for a scalar.
proc bits_to_ports {bits what} {
  set ports {}
  set indices {}
  dict for {bit direction} $bits {
    if { [regexp {^(.+)\[(\d+)\]$} $bit -> base index] } {
      dict lappend indices $base $index
      if { [dict exists $ports $base] && [lindex [dict get $ports $base] 0] ne $direction } {
        error "$what: bits of $base differ in direction"
      }
      dict set ports $base [list $direction {} {}]
    } else {
      dict set ports $bit [list $direction {} {}]
    }
  }
  dict for {base list} $indices {
    set sorted [lsort -integer -unique $list]
    set lsb [lindex $sorted 0]
    set msb [lindex $sorted end]
    if { [llength $sorted] != $msb - $lsb + 1 || [llength $sorted] != [llength $list] } {
      error "$what: bits of $base are not one contiguous range"
    }
    dict set ports $base [list [lindex [dict get $ports $base] 0] $msb $lsb]
  }
  return $ports
}

proc port_text {entry} {
  lassign $entry direction msb lsb
  if { $msb eq "" } {
    return $direction
  }
  return "$direction \[$msb:$lsb\]"
}

proc compare_ports {reference ports} {
  set differences {}
  dict for {name entry} $reference {
    if { ![dict exists $ports $name] } {
      lappend differences "$name missing"
    } elseif { [dict get $ports $name] ne $entry } {
      lappend differences "$name [port_text [dict get $ports $name]], LEF [port_text $entry]"
    }
  }
  dict for {name entry} $ports {
    if { ![dict exists $reference $name] } {
      lappend differences "$name not in the LEF"
    }
  }
  return $differences
}

proc port_bits {ports} {
  set bits {}
  dict for {name entry} $ports {
    lassign $entry direction msb lsb
    if { $msb eq "" } {
      dict set bits $name $direction
    } else {
      for {set index $lsb} {$index <= $msb} {incr index} {
        dict set bits "$name\[$index\]" $direction
      }
    }
  }
  return $bits
}

proc check_port_list {item reference ports} {
  set differences [compare_ports $reference $ports]
  if { [llength $differences] == 0 } {
    result 1 $item "[dict size $ports] ports, same names, directions and widths as the LEF"
  } else {
    set count [llength $differences]
    result 0 $item "$count difference[expr {$count == 1 ? "" : "s"}] from the LEF: [join [lrange $differences 0 5] {; }]"
  }
}

# LEF
proc read_lef {path cell_name} {
  set macro ""
  set pin ""
  set in_port 0
  set in_obs 0
  set pins {}
  foreach line [split [read_text $path] "\n"] {
    set words [regexp -all -inline {\S+} [string map {; " ; "} $line]]
    if { [llength $words] == 0 || [string index [lindex $words 0] 0] eq "#" } {
      continue
    }
    set keyword [lindex $words 0]
    if { $macro eq "" } {
      if { $keyword eq "MACRO" } {
        set macro [lindex $words 1]
      }
      continue
    }
    if { $in_obs } {
      if { $keyword eq "END" && [llength $words] == 1 } {
        set in_obs 0
      }
      continue
    }
    if { $pin ne "" } {
      switch -- $keyword {
        DIRECTION { dict set pins $pin direction [string tolower [lindex $words 1]] }
        USE { dict set pins $pin use [lindex $words 1] }
        PORT { set in_port 1 }
        LAYER { set layer [lindex $words 1] }
        RECT {
          if { !$in_port } {
            error "$path: RECT outside PORT in pin $pin"
          }
          set shapes [dict get $pins $pin shapes]
          lappend shapes [list $layer {*}[lrange $words 1 4]]
          dict set pins $pin shapes $shapes
        }
        END {
          if { [llength $words] == 1 } {
            set in_port 0
          } elseif { [lindex $words 1] eq $pin } {
            set pin ""
          } else {
            error "$path: pin $pin ends as [lindex $words 1]"
          }
        }
        POLYGON { error "$path: polygon in pin $pin" }
      }
      continue
    }
    switch -- $keyword {
      SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
      PIN {
        set pin [lindex $words 1]
        dict set pins $pin {direction "" use SIGNAL shapes {}}
      }
      OBS { set in_obs 1 }
      END {
        if { [lindex $words 1] eq $macro } {
          break
        }
      }
    }
  }
  if { $macro ne $cell_name } {
    error "$path: no MACRO $cell_name"
  }
  if { ![info exists size] } {
    error "$path: no SIZE"
  }
  return [list $size $pins]
}

# LIBERTY
# A group is a dict of kind, args, attrs (simple attributes), complex (name and args of each complex
# attribute) and groups (child groups).
proc liberty_group {kind group_args} {
  set group [dict create kind $kind args $group_args attrs {} complex {} groups {}]
  while { $::position < $::token_count } {
    set token [lindex $::tokens $::position]
    incr ::position
    if { $token eq "\}" } {
      if { $kind eq "" } {
        error "unbalanced '\}'"
      }
      return $group
    }
    set next [lindex $::tokens $::position]
    if { $next eq ":" } {
      incr ::position
      set value {}
      while { [set word [lindex $::tokens $::position]] ne ";" } {
        if { $word in {"\{" "\}" ""} } {
          error "attribute $token is not ended by ';'"
        }
        lappend value [string trim $word "\""]
        incr ::position
      }
      incr ::position
      dict set group attrs $token [join $value " "]
    } elseif { $next eq "(" } {
      incr ::position
      set values {}
      while { [set word [lindex $::tokens $::position]] ne ")" } {
        if { $word eq "" } {
          error "unclosed '(' after $token"
        }
        if { $word ne "," } {
          lappend values [string trim $word "\""]
        }
        incr ::position
      }
      incr ::position
      set after [lindex $::tokens $::position]
      if { $after eq "\{" } {
        incr ::position
        dict lappend group groups [liberty_group $token $values]
      } else {
        if { $after eq ";" } {
          incr ::position
        }
        dict lappend group complex [list $token $values]
      }
    } else {
      error "cannot parse '$token $next'"
    }
  }
  if { $kind ne "" } {
    error "group $kind ($group_args) is not closed"
  }
  return $group
}

proc read_liberty {path} {
  set text [read_text $path]
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\\\n} $text " " text
  set ::tokens [regexp -all -inline {"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+} $text]
  set ::token_count [llength $::tokens]
  set ::position 0
  set top [liberty_group "" {}]
  set libraries [dict get $top groups]
  if { [llength $libraries] != 1 || [dict get [lindex $libraries 0] kind] ne "library" } {
    error "$path: no single library group"
  }
  return [lindex $libraries 0]
}

proc child_groups {group kind} {
  set found {}
  foreach child [dict get $group groups] {
    if { [dict get $child kind] eq $kind } {
      lappend found $child
    }
  }
  return $found
}

proc attr {group name {default ""}} {
  if { [dict exists $group attrs $name] } {
    return [dict get $group attrs $name]
  }
  return $default
}

proc complex_attr {group name} {
  foreach entry [dict get $group complex] {
    if { [lindex $entry 0] eq $name } {
      return [lindex $entry 1]
    }
  }
  return ""
}

# Pins of the cell by bit, with their timing groups, and the bus widths from the library's types.
proc liberty_cell {library cell_name} {
  set types {}
  foreach type [child_groups $library type] {
    dict set types [lindex [dict get $type args] 0] [list [attr $type bit_from] [attr $type bit_to]]
  }
  set cells {}
  foreach cell [child_groups $library cell] {
    if { [lindex [dict get $cell args] 0] eq $cell_name } {
      lappend cells $cell
    }
  }
  if { [llength $cells] != 1 } {
    error "no single cell $cell_name"
  }
  set cell [lindex $cells 0]
  set pins {}
  set ports {}
  foreach pin [child_groups $cell pin] {
    set name [lindex [dict get $pin args] 0]
    dict set pins $name $pin
    dict set ports $name [list [attr $pin direction] {} {}]
  }
  foreach bus [child_groups $cell bus] {
    set name [lindex [dict get $bus args] 0]
    set type [attr $bus bus_type]
    if { ![dict exists $types $type] } {
      error "bus $name has no type $type"
    }
    lassign [dict get $types $type] from to
    set msb [expr {max($from, $to)}]
    set lsb [expr {min($from, $to)}]
    set count 0
    foreach pin [child_groups $bus pin] {
      set bit [lindex [dict get $pin args] 0]
      if { ![regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $bit -> index] || $index > $msb || $index < $lsb } {
        error "bus $name holds pin $bit"
      }
      if { [attr $pin direction [attr $bus direction]] ne [attr $bus direction] } {
        error "pin $bit differs in direction from bus $name"
      }
      dict set pins $bit $pin
      incr count
    }
    if { $count != $msb - $lsb + 1 } {
      error "bus $name has $count pins for \[$msb:$lsb\]"
    }
    dict set ports $name [list [attr $bus direction] $msb $lsb]
  }
  set supplies {}
  foreach pg_pin [child_groups $cell pg_pin] {
    dict set supplies [lindex [dict get $pg_pin args] 0] [attr $pg_pin pg_type]
  }
  return [list $ports $pins $supplies]
}

# TABLES
# A table is evaluated by linear interpolation in each index, at the transition and load given by
# variable name.
proc interpolate {index values x} {
  set count [llength $index]
  if { $count == 1 } {
    return [lindex $values 0]
  }
  set upper 1
  while { $upper < $count - 1 && [lindex $index $upper] < $x } {
    incr upper
  }
  set x0 [lindex $index [expr {$upper - 1}]]
  set x1 [lindex $index $upper]
  set y0 [lindex $values [expr {$upper - 1}]]
  set y1 [lindex $values $upper]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
}

proc numbers {text} {
  return [split [string map {" " ""} $text] ","]
}

proc table_value {templates table point} {
  set template [lindex [dict get $table args] 0]
  set rows [complex_attr $table values]
  if { $rows eq "" } {
    error "table [dict get $table kind] has no values"
  }
  if { $template eq "scalar" } {
    return [lindex [numbers [lindex $rows 0]] 0]
  }
  if { ![dict exists $templates $template] } {
    error "table [dict get $table kind] uses the unknown template $template"
  }
  set variables {}
  set indices {}
  foreach axis {1 2} {
    set template_group [dict get $templates $template]
    set variable [attr $template_group variable_$axis]
    if { $variable eq "" } {
      break
    }
    set index [complex_attr $table index_$axis]
    if { $index eq "" } {
      set index [complex_attr $template_group index_$axis]
    }
    if { ![dict exists $point $variable] } {
      error "no value for the table variable $variable"
    }
    lappend variables $variable
    lappend indices [numbers [lindex $index 0]]
  }
  if { [llength $variables] == 1 } {
    return [interpolate [lindex $indices 0] [numbers [lindex $rows 0]] [dict get $point [lindex $variables 0]]]
  }
  set column_values {}
  foreach row $rows {
    lappend column_values [interpolate [lindex $indices 1] [numbers $row] [dict get $point [lindex $variables 1]]]
  }
  if { [llength $column_values] != [llength [lindex $indices 0]] } {
    error "table [dict get $table kind] has [llength $column_values] rows for [llength [lindex $indices 0]] index values"
  }
  return [interpolate [lindex $indices 0] $column_values [dict get $point [lindex $variables 0]]]
}

# Largest value of the named tables over every timing group of a pin with the given related pin
# and timing type, or empty where there is none.
proc arc_value {templates pin related types tables point} {
  set worst ""
  foreach timing [child_groups $pin timing] {
    if { [attr $timing related_pin] ne $related || [attr $timing timing_type combinational] ni $types } {
      continue
    }
    foreach table [dict get $timing groups] {
      if { [dict get $table kind] in $tables } {
        set value [table_value $templates $table $point]
        if { $worst eq "" || $value > $worst } {
          set worst $value
        }
      }
    }
  }
  return $worst
}

# NETLIST
proc read_netlist {path cell_name} {
  set text [read_text $path]
  if { ![regexp -indices "\\ymodule\\s+$cell_name\\s*\\((\[^;\]*)\\)\\s*;" $text match header] } {
    error "$path: no module $cell_name"
  }
  set header_names [regexp -all -inline {[^\s,]+} [string range $text {*}$header]]
  set body_end [string first endmodule $text [lindex $match 1]]
  if { $body_end < 0 } {
    error "$path: module $cell_name has no endmodule"
  }
  set body [string range $text [lindex $match 1] $body_end]
  set ports {}
  foreach {declaration direction range msb lsb names} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);} $body] {
    foreach name [regexp -all -inline {[^\s,]+} $names] {
      if { $msb eq "" } {
        dict set ports $name [list $direction {} {}]
      } else {
        dict set ports $name [list $direction [expr {max($msb, $lsb)}] [expr {min($msb, $lsb)}]]
      }
    }
  }
  if { [lsort $header_names] ne [lsort [dict keys $ports]] } {
    error "$path: the port list and the port declarations of $cell_name differ"
  }
  set masters {}
  set instances {}
  foreach {line master instance} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $body] {
    if { $master in {input output inout wire assign module} } {
      continue
    }
    dict set masters $master 1
    lappend instances [string trimleft $instance "\\"]
  }
  return [list $ports [dict keys $masters] $instances]
}

# SDC
# Each mode's file is run in an interpreter of its own, where the SDC commands only record what
# they name. An unknown command or option, a port or clock that does not exist, or a delay on a
# port of the wrong direction stops the run.
proc sdc_options {command arguments with_value flags} {
  set options {}
  set objects {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if { [string match -* $word] && ![string is double -strict $word] } {
      if { $word in $with_value } {
        incr index
        dict lappend options $word [lindex $arguments $index]
      } elseif { $word in $flags } {
        dict set options $word 1
      } else {
        error "$command: unknown option $word"
      }
    } else {
      lappend objects $word
    }
  }
  return [list $options $objects]
}

proc sdc_objects {kind objects command} {
  set names {}
  foreach object [concat {*}$objects] {
    if { ![regexp {^(\w+):(.*)$} $object -> object_kind name] || $object_kind ni $kind } {
      error "$command: '$object' is not a [join $kind { or }]"
    }
    lappend names $name
  }
  return $names
}

proc sdc_get_ports {arguments} {
  lassign [sdc_options get_ports $arguments {} {-quiet}] options patterns
  set found {}
  foreach pattern [concat {*}$patterns] {
    set matched 0
    dict for {bit direction} $::sdc_bits {
      if { [pattern_match $pattern $bit] || ([regexp {^(.+)\[\d+\]$} $bit -> base] && [pattern_match $pattern $base]) } {
        lappend found port:$bit
        set matched 1
      }
    }
    if { !$matched && ![dict exists $options -quiet] } {
      error "get_ports: no port matches $pattern"
    }
    incr ::sdc_port_patterns
  }
  return [lsort -unique $found]
}

proc sdc_all_ports {direction arguments} {
  lassign [sdc_options all_ports $arguments {} {-no_clocks}] options
  set found {}
  dict for {bit bit_direction} $::sdc_bits {
    if { $bit_direction eq $direction } {
      lappend found port:$bit
    }
  }
  return $found
}

proc sdc_get_clocks {arguments} {
  lassign [sdc_options get_clocks $arguments {} {-quiet}] options patterns
  set found {}
  foreach pattern [concat {*}$patterns] {
    set matched 0
    dict for {clock source} $::sdc_clocks {
      if { [pattern_match $pattern $clock] } {
        lappend found clock:$clock
        set matched 1
      }
    }
    if { !$matched && ![dict exists $options -quiet] } {
      error "get_clocks: no clock matches $pattern"
    }
  }
  return $found
}

proc sdc_all_clocks {arguments} {
  set found {}
  foreach clock [dict keys $::sdc_clocks] {
    lappend found clock:$clock
  }
  return $found
}

proc sdc_get_cells {arguments} {
  lassign [sdc_options get_cells $arguments {-filter} {-quiet -hierarchical}] options patterns
  set found {}
  if { [dict exists $options -filter] } {
    if { ![regexp {^ref_name\s*=~\s*(\S+)$} [lindex [dict get $options -filter] 0] -> master_pattern] } {
      error "get_cells: cannot read the filter [dict get $options -filter]"
    }
    foreach master $::netlist_masters {
      if { [string match $master_pattern $master] } {
        lappend found lib_cell_instances:$master
      }
    }
    return $found
  }
  foreach pattern [concat {*}$patterns] {
    set matched 0
    foreach instance $::netlist_instances {
      if { [pattern_match $pattern $instance] } {
        lappend found cell:$instance
        set matched 1
      }
    }
    if { !$matched && ![dict exists $options -quiet] } {
      error "get_cells: no cell matches $pattern"
    }
  }
  return $found
}

proc sdc_clock_name {object command} {
  regexp {^clock:(.*)$} $object -> object
  if { ![dict exists $::sdc_clocks $object] } {
    error "$command: no clock $object"
  }
  return $object
}

proc sdc_get_lib_cells {arguments} {
  set found {}
  foreach pattern [concat {*}$arguments] {
    lappend found lib_cell:$pattern
  }
  return $found
}

proc sdc_check_direction {command direction objects} {
  foreach bit [sdc_objects {port} $objects $command] {
    if { [dict get $::sdc_bits $bit] ne $direction } {
      error "$command on $bit, which is an [dict get $::sdc_bits $bit]"
    }
  }
}

proc sdc_create_clock {arguments} {
  lassign [sdc_options create_clock $arguments {-name -period -waveform} {-add}] options objects
  set sources [sdc_objects {port} $objects create_clock]
  sdc_check_direction create_clock input $objects
  set name [lindex [dict get $options -name] 0]
  dict set ::sdc_clocks $name [list [lindex [dict get $options -period] 0] $sources]
}

proc sdc_set_clock_uncertainty {arguments} {
  lassign [sdc_options set_clock_uncertainty $arguments {} {-setup -hold}] options objects
  set value [lindex $objects 0]
  foreach clock [sdc_objects {clock} [lrange $objects 1 end] set_clock_uncertainty] {
    foreach check {setup hold} {
      if { ![dict exists $options -setup] && ![dict exists $options -hold] || [dict exists $options -$check] } {
        dict set ::sdc_uncertainty $clock $check $value
      }
    }
  }
}

proc sdc_port_delay {command direction arguments} {
  lassign [sdc_options $command $arguments {-clock -reference_pin} {-max -min -clock_fall -add_delay -network_latency_included -source_latency_included}] options objects
  set value [lindex $objects 0]
  sdc_check_direction $command $direction [lrange $objects 1 end]
  set clock [sdc_clock_name [lindex [dict get $options -clock] 0] $command]
  foreach bit [sdc_objects {port} [lrange $objects 1 end] $command] {
    dict set ::sdc_delays $bit clock $clock
    foreach limit {max min} {
      if { ![dict exists $options -max] && ![dict exists $options -min] || [dict exists $options -$limit] } {
        dict set ::sdc_delays $bit $limit $value
      }
    }
  }
}

proc sdc_path_exception {command arguments} {
  lassign [sdc_options $command $arguments {-from -to -through -rise_from -fall_from -rise_to -fall_to} \
      {-setup -hold -rise -fall -ignore_clock_latency -start -end}] options objects
  foreach {key direction} {-from input -to output} {
    if { [dict exists $options $key] } {
      foreach object [concat {*}[dict get $options $key]] {
        if { [regexp {^port:(.*)$} $object -> bit] && [dict get $::sdc_bits $bit] ne $direction } {
          error "$command $key $bit, which is an [dict get $::sdc_bits $bit]"
        }
      }
      sdc_objects {port clock cell lib_cell_instances} [dict get $options $key] $command
    }
  }
}

proc sdc_set_case_analysis {arguments} {
  lassign $arguments value objects
  foreach bit [sdc_objects {port} [list $objects] set_case_analysis] {
    dict set ::sdc_cases $bit $value
  }
}

proc sdc_plain {command with_value flags value_count kinds arguments} {
  lassign [sdc_options $command $arguments $with_value $flags] options objects
  if { [llength $objects] < $value_count } {
    error "$command: no value"
  }
  sdc_objects $kinds [lrange $objects $value_count end] $command
}

proc sdc_run {path} {
  set ::sdc_clocks {}
  set ::sdc_uncertainty {}
  set ::sdc_delays {}
  set ::sdc_cases {}
  set ::sdc_port_patterns 0
  set interp [interp create]
  $interp eval {
    rename unknown {}
    set ::clock_tree_built 1
  }
  foreach {command target} {
    get_ports sdc_get_ports get_clocks sdc_get_clocks all_clocks sdc_all_clocks get_cells sdc_get_cells
    get_lib_cells sdc_get_lib_cells create_clock sdc_create_clock set_clock_uncertainty sdc_set_clock_uncertainty
    set_case_analysis sdc_set_case_analysis
  } {
    interp alias $interp $command {} apply {{target args} {$target $args}} $target
  }
  interp alias $interp all_inputs {} apply {{args} {sdc_all_ports input $args}}
  interp alias $interp all_outputs {} apply {{args} {sdc_all_ports output $args}}
  interp alias $interp set_input_delay {} apply {{args} {sdc_port_delay set_input_delay input $args}}
  interp alias $interp set_output_delay {} apply {{args} {sdc_port_delay set_output_delay output $args}}
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    interp alias $interp $command {} apply {{command args} {sdc_path_exception $command $args}} $command
  }
  foreach {command with_value flags value_count kinds} {
    set_propagated_clock {} {} 0 {clock port}
    set_clock_latency {-clock} {-source -early -late -rise -fall -min -max} 1 {clock port}
    set_driving_cell {-lib_cell -pin -from_pin -input_transition_rise -input_transition_fall} {-rise -fall -min -max} 0 {port}
    set_load {} {-pin_load -wire_load -min -max} 1 {port}
    set_timing_derate {} {-early -late -cell_delay -net_delay -cell_check -data -clock -rise -fall} 1 {lib_cell cell}
    set_max_time_borrow {} {} 1 {clock cell}
    set_clock_groups {-name -group} {-logically_exclusive -physically_exclusive -asynchronous -allow_paths} 0 {clock}
    set_disable_timing {-from -to} {} 0 {cell lib_cell}
    set_max_transition {} {-clock_path -data_path -rise -fall} 1 {port clock}
    set_max_fanout {} {} 1 {port}
    set_max_capacitance {} {} 1 {port}
    set_input_transition {} {-rise -fall -min -max} 1 {port}
  } {
    interp alias $interp $command {} apply {{command with_value flags value_count kinds args} {
      sdc_plain $command $with_value $flags $value_count $kinds $args
    }} $command $with_value $flags $value_count $kinds
  }
  set status [catch { $interp eval [read_text $path] } message]
  interp delete $interp
  if { $status } {
    error $message
  }
}

# SPEF
proc read_spef_ports {path cell_name} {
  set channel [open $path r]
  set names {}
  set bits {}
  set section ""
  set design ""
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\*D_NET\s} $line] } {
      break
    }
    if { [regexp {^\*DESIGN\s+"([^"]*)"} $line -> design] } {
      continue
    }
    if { [regexp {^\*(NAME_MAP|PORTS|POWER_NETS|GROUND_NETS)\s*$} $line -> section] } {
      continue
    }
    if { [regexp {^\*[A-Z_]+} $line] } {
      set section ""
      continue
    }
    if { $section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)} $line -> key name] } {
      dict set names $key [string map {\\ ""} $name]
    } elseif { $section eq "PORTS" && [regexp {^(\S+)\s+([IOB])\y} $line -> name direction] } {
      if { [dict exists $names $name] } {
        set name [dict get $names $name]
      }
      dict set bits $name [dict get {I input O output B inout} $direction]
    }
  }
  close $channel
  if { $design ne $cell_name } {
    error "$path: design is '$design'"
  }
  if { [dict size $bits] == 0 } {
    error "$path: no *PORTS section"
  }
  return [bits_to_ports $bits $path]
}

# VIEW FILES
proc view_path {name} {
  set path [file join $::views_dir $name]
  if { ![file exists $path] || [file size $path] == 0 } {
    result 0 $name "missing or empty"
    return ""
  }
  return $path
}

# ABSTRACT AND PIN PLAN
set lef_ports {}
set lef_supplies {}
set lef_path [view_path $cell_name.lef]
if { $lef_path ne "" } {
  if { [catch { read_lef $lef_path $cell_name } lef message] } {
    result 0 $cell_name.lef "not read: $message"
    set lef_path ""
  }
}
if { $lef_path ne "" } {
  lassign $lef size lef_pins
  lassign $size width height
  set lef_bits {}
  dict for {name pin} $lef_pins {
    if { [dict get $pin use] in {POWER GROUND} } {
      dict set lef_supplies $name [dict get $pin use]
    } else {
      dict set lef_bits $name [dict get $pin direction]
    }
  }
  if { [catch { bits_to_ports $lef_bits $lef_path } lef_ports] } {
    result 0 $cell_name.lef "ports not read: $lef_ports"
    set lef_ports {}
  } else {
    result 1 $cell_name.lef "[dict size $lef_bits] signal pins in [dict size $lef_ports] ports, supply pins [join [dict keys $lef_supplies] { }]"
  }

  if { [string is double -strict $die_width] && [string is double -strict $die_height] } {
    result [expr {abs($width - $die_width) < 0.0005 && abs($height - $die_height) < 0.0005}] outline \
        "LEF $width x $height um, frozen die $die_width x $die_height um"
  } else {
    result 0 outline "no frozen die size in OUTLINE_DIE ('$outline_die')"
  }

  # Pin edges, layers and places of the floorplan
  set plan {
    "tap A" south M5 {tap_a_*}
    "middle" south M5 {clk_core clk_tap clk_cfg scan_clk core_rst_n tap_rst_n}
    "tap B" south M5 {tap_b_*}
    "AXI" north M5 {axi_* cfg_rst_n}
    "events" north M5 {evt_*}
    "test" west M4 {test_mode scan_en scan_in* scan_out*}
  }
  set tolerance 0.0005
  set unplanned {}
  set group_count {}
  set group_wrong {}
  set spans {}
  dict for {name direction} $lef_bits {
    set group ""
    foreach {plan_group edge layer patterns} $plan {
      foreach pattern $patterns {
        if { [pattern_match $pattern $name] } {
          set group $plan_group
          set group_edge $edge
          set group_layer $layer
        }
      }
    }
    if { $group eq "" } {
      lappend unplanned $name
      continue
    }
    dict incr group_count $group
    set shapes [dict get $lef_pins $name shapes]
    if { [llength $shapes] == 0 } {
      dict lappend group_wrong $group "$name has no shape"
    }
    foreach shape $shapes {
      lassign $shape shape_layer x1 y1 x2 y2
      set edges {}
      if { $y1 < $tolerance } { lappend edges south }
      if { $y2 > $height - $tolerance } { lappend edges north }
      if { $x1 < $tolerance } { lappend edges west }
      if { $x2 > $width - $tolerance } { lappend edges east }
      if { $shape_layer ne $group_layer || $edges ne [list $group_edge] } {
        dict lappend group_wrong $group "$name on $shape_layer at [join [lrange $shape 1 end] { }] ([join $edges {, }])"
      }
      if { ![dict exists $spans $group] } {
        dict set spans $group [list $x1 $x2 $y1 $y2]
      }
      lassign [dict get $spans $group] low high bottom top
      dict set spans $group [list [expr {min($low, $x1)}] [expr {max($high, $x2)}] \
          [expr {min($bottom, $y1)}] [expr {max($top, $y2)}]]
    }
  }
  foreach {group edge layer patterns} $plan {
    if { ![dict exists $group_count $group] } {
      result 0 "pins $group" "no pins ([join $patterns {, }])"
      continue
    }
    set wrong [expr {[dict exists $group_wrong $group] ? [dict get $group_wrong $group] : {}}]
    lassign [dict get $spans $group] low high bottom top
    set place [expr {$edge eq "west" ? [format "y %.2f to %.2f" $bottom $top] : [format "x %.2f to %.2f" $low $high]}]
    result [expr {[llength $wrong] == 0}] "pins $group" \
        "[dict get $group_count $group] pins ([join $patterns {, }]) on the $edge edge on $layer, $place[expr {[llength $wrong] ? ", wrong: [join [lrange $wrong 0 3] {; }]" : ""}]"
  }
  if { [llength $unplanned] } {
    result 0 "pins unplanned" "[llength $unplanned] pins have no edge in the plan: [join [lrange $unplanned 0 5] { }]"
  }

  # Tap A, the clocks and tap B from west to east on the south edge, the AXI pins west of the events
  set order_ok 1
  set order_text {}
  foreach {west_group east_group} {"tap A" middle middle "tap B" AXI events} {
    if { ![dict exists $spans $west_group] || ![dict exists $spans $east_group] } {
      set order_ok 0
      continue
    }
    set west_end [lindex [dict get $spans $west_group] 1]
    set east_start [lindex [dict get $spans $east_group] 0]
    if { $west_end >= $east_start } {
      set order_ok 0
    }
    lappend order_text [format "%s west of %s (%.2f, %.2f)" $west_group $east_group $west_end $east_start]
  }
  if { [dict exists $spans middle] } {
    lassign [dict get $spans middle] low high
    set offset [expr {($low + $high) / 2.0 - $width / 2.0}]
    if { abs($offset) > 0.1 * $width } {
      set order_ok 0
    }
    lappend order_text [format "middle group %.2f um from the centre" $offset]
  }
  result $order_ok "pin order" [join $order_text ", "]

  set supply_text {}
  set supply_ok [expr {[lsort [dict keys $lef_supplies]] eq {VDD VSS}}]
  dict for {name use} $lef_supplies {
    set layers [lsort -unique [lmap shape [dict get $lef_pins $name shapes] {lindex $shape 0}]]
    if { $layers ne "M9" } {
      set supply_ok 0
    }
    lappend supply_text "$name $use on [join $layers { }] ([llength [dict get $lef_pins $name shapes]] straps)"
  }
  result $supply_ok "supply pins" [join $supply_text ", "]
}

# NETLIST PORTS
set netlist_masters {}
set netlist_instances {}
set netlist_path [view_path $cell_name.v]
if { $netlist_path ne "" } {
  if { [catch { read_netlist $netlist_path $cell_name } netlist] } {
    result 0 $cell_name.v "not read: $netlist"
  } else {
    lassign $netlist netlist_ports netlist_masters netlist_instances
    check_port_list "ports $cell_name.v" $lef_ports $netlist_ports
  }
}

# PARASITICS PORTS
foreach spef $spefs {
  set spef_path [view_path $spef]
  if { $spef_path eq "" } {
    continue
  }
  if { [catch { read_spef_ports $spef_path $cell_name } spef_ports] } {
    result 0 $spef "not read: $spef_ports"
  } else {
    check_port_list "ports $spef" $lef_ports $spef_ports
  }
}

# LAYOUT STREAM
set gds_path [view_path $cell_name.gds]
if { $gds_path ne "" } {
  set channel [open $gds_path rb]
  set header [read $channel 4]
  set name_record [binary format Sa*x[expr {[string length $cell_name] % 2}] \
      [expr {4 + [string length $cell_name] + [string length $cell_name] % 2}] "\x06\x06$cell_name"]
  set found 0
  set tail ""
  while { !$found && ![eof $channel] } {
    set chunk $tail[read $channel 8000000]
    set found [expr {[string first $name_record $chunk] >= 0}]
    set tail [string range $chunk end-64 end]
  }
  close $channel
  result [expr {$header eq "\x00\x06\x00\x02" && $found}] $cell_name.gds \
      "[expr {$header eq "\x00\x06\x00\x02" ? "stream header" : "no stream header"}], structure $cell_name [expr {$found ? "found" : "missing"}]"
}

# CHAIN DEFINITION
set chains_path [view_path $cell_name.scan_chains]
if { $chains_path ne "" && [dict exists $lef_ports scan_in] } {
  set chains {}
  set flops 0
  set chain_ok 1
  set chain_text {}
  foreach line [split [read_text $chains_path] "\n"] {
    if { [regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+length\s+(\d+)} $line -> chain scan_in scan_out length] } {
      if { ![dict exists $chains $chain] } {
        dict set chains $chain [list $scan_in $scan_out $length]
      }
    } elseif { [regexp {^\s+flop\s} $line] } {
      incr flops
    }
  }
  set chain_lengths 0
  set lef_port_bits [port_bits $lef_ports]
  dict for {chain entry} $chains {
    lassign $entry scan_in scan_out length
    incr chain_lengths $length
    if { ![string match {scan_in\[*} $scan_in] || ![string match {scan_out\[*} $scan_out] \
        || ![dict exists $lef_port_bits $scan_in] || [dict get $lef_port_bits $scan_in] ne "input" \
        || ![dict exists $lef_port_bits $scan_out] || [dict get $lef_port_bits $scan_out] ne "output" } {
      set chain_ok 0
      lappend chain_text "chain $chain runs $scan_in to $scan_out"
    }
  }
  set scan_width [expr {[lindex [dict get $lef_ports scan_in] 1] - [lindex [dict get $lef_ports scan_in] 2] + 1}]
  if { [dict size $chains] != $scan_width || $chain_lengths != $flops || $flops == 0 } {
    set chain_ok 0
  }
  result $chain_ok $cell_name.scan_chains "[dict size $chains] chains for $scan_width scan inputs, $flops flops, lengths sum to $chain_lengths[expr {[llength $chain_text] ? ", [join $chain_text {; }]" : ""}]"
} elseif { $chains_path ne "" } {
  result 0 $cell_name.scan_chains "no scan_in port in the LEF"
}

# CONSTRAINTS
set sdc_bits [port_bits $lef_ports]
foreach mode $modes {
  set sdc_path [view_path $mode.sdc]
  if { $sdc_path eq "" } {
    continue
  }
  if { [catch { sdc_run $sdc_path } message] } {
    result 0 $mode.sdc "not read: $message"
    continue
  }
  set mode_clocks($mode) $sdc_clocks
  set mode_uncertainty($mode) $sdc_uncertainty
  set mode_delays($mode) $sdc_delays
  set mode_cases($mode) $sdc_cases
  set cases {}
  dict for {bit value} $sdc_cases {
    lappend cases "$bit=$value"
  }
  result 1 $mode.sdc "$sdc_port_patterns port patterns, all matched; clocks [join [dict keys $sdc_clocks] { }]; case analysis [join $cases { }]"
}

# TIMING MODELS
# Each model must be written at its own corner, from its own mode, with the LEF's ports and supplies.
# Its arcs may relate only to clocks of its mode, and ports held by case analysis have none.
set corner_voltage {ss 0.63 tt 0.7 ff 0.77}
foreach model $models {
  set file bream_ftc_$model.lib
  lassign [split $model _] mode corner
  set liberty_path [view_path $file]
  if { $liberty_path eq "" } {
    continue
  }
  if { [catch { read_liberty $liberty_path } library] } {
    result 0 $file "not read: $library"
    continue
  }
  if { [catch { liberty_cell $library $cell_name } cell] } {
    result 0 $file "not read: $cell"
    continue
  }
  lassign $cell liberty_ports liberty_pins liberty_supplies
  check_port_list "ports $file" $lef_ports $liberty_ports

  set library_name [lindex [dict get $library args] 0]
  set voltage [attr $library nom_voltage]
  set name_ok [expr {$library_name eq "bream_ftc_$model" && [string is double -strict $voltage] \
      && abs($voltage - [dict get $corner_voltage $corner]) < 0.001 \
      && [lsort [dict keys $liberty_supplies]] eq [lsort [dict keys $lef_supplies]]}]
  result $name_ok "library $file" "library $library_name, cell $cell_name, $voltage V [attr $library nom_temperature] C, supplies [join [dict keys $liberty_supplies] { }]"

  if { ![info exists mode_clocks($mode)] } {
    result 0 "arcs $file" "no constraints of mode $mode to compare with"
    continue
  }
  set clock_ports {}
  dict for {clock entry} $mode_clocks($mode) {
    lappend clock_ports {*}[lindex $entry 1]
  }
  set related {}
  set stray {}
  set arc_count 0
  dict for {bit pin} $liberty_pins {
    foreach timing [child_groups $pin timing] {
      set related_pin [attr $timing related_pin]
      set type [attr $timing timing_type combinational]
      incr arc_count
      if { $type in {min_clock_tree_path max_clock_tree_path min_pulse_width minimum_period} } {
        if { $bit ni $clock_ports } {
          lappend stray "$type on $bit, which is no clock of $mode"
        }
        continue
      }
      if { $type in {combinational combinational_rise combinational_fall clear preset} } {
        if { [dict exists $mode_cases($mode) $related_pin] || [dict exists $mode_cases($mode) $bit] } {
          lappend stray "$related_pin to $bit under case analysis"
        }
        continue
      }
      dict set related $related_pin 1
      if { $related_pin ni $clock_ports } {
        lappend stray "$bit $type related to $related_pin"
      }
      if { [dict exists $mode_cases($mode) $bit] } {
        lappend stray "$bit $type under case analysis"
      }
    }
  }
  result [expr {[llength $stray] == 0 && $arc_count > 0}] "arcs $file" \
      "$arc_count arcs, clocked by [join [lsort [dict keys $related]] { }][expr {[llength $stray] ? ", stray: [join [lrange $stray 0 3] {; }]" : ""}]"

  if { $model in {func_ss func_ff} } {
    set budget_models($model) [list $library $liberty_pins]
  }
}

# PORT BUDGETS
# The functional models are held to the external delays of the port table, for setup and clock to
# output at SS and for hold at FF. Every arc is taken at a 40 ps transition on the clock and data
# pins, above the 17 to 25 ps that the port table's driving buffer gives into one pin at SS, and at
# the output load of the port table.
proc budget_check {group model patterns direction clock check external} {
  set item "budget $group[expr {$check eq "hold" ? " hold" : ""}]"
  if { ![info exists ::budget_models($model)] || ![info exists ::mode_clocks(func)] } {
    result 0 $item "needs bream_ftc_$model.lib and func.sdc, read"
    return
  }
  lassign $::budget_models($model) library pins
  set templates {}
  foreach template [child_groups $library lu_table_template] {
    dict set templates [lindex [dict get $template args] 0] $template
  }
  set point [dict create related_pin_transition $::transition constrained_pin_transition $::transition \
      input_net_transition $::transition total_output_net_capacitance $::load]
  lassign [dict get $::mode_clocks(func) $clock] period clock_pins
  set clock_pin [lindex $clock_pins 0]
  set uncertainty [dict get $::mode_uncertainty(func) $clock [expr {$check eq "hold" ? "hold" : "setup"}]]
  set problems {}
  set worst ""
  set worst_bit ""
  set timed 0
  set unread {}
  dict for {bit pin} $pins {
    set matched 0
    foreach pattern $patterns {
      if { [pattern_match $pattern $bit] } {
        set matched 1
      }
    }
    if { !$matched } {
      continue
    }
    if { [attr $pin direction] ne $direction } {
      lappend problems "$bit is [attr $pin direction]"
      continue
    }
    set limit_kind [expr {$check eq "hold" ? "min" : "max"}]
    if { ![dict exists $::mode_delays(func) $bit $limit_kind] } {
      lappend problems "func.sdc gives $bit no $limit_kind delay"
    } elseif { [dict get $::mode_delays(func) $bit clock] ne $clock \
        || abs([dict get $::mode_delays(func) $bit $limit_kind] - $external) > 0.001 } {
      lappend problems "func.sdc gives $bit [dict get $::mode_delays(func) $bit $limit_kind] ps on [dict get $::mode_delays(func) $bit clock]"
    }
    switch -- $check {
      setup { set value [arc_value $templates $pin $clock_pin {setup_rising} {rise_constraint fall_constraint} $point] }
      hold { set value [arc_value $templates $pin $clock_pin {hold_rising} {rise_constraint fall_constraint} $point] }
      output { set value [arc_value $templates $pin $clock_pin {rising_edge} {cell_rise cell_fall} $point] }
    }
    if { $value eq "" } {
      # An unread input has no load and so no arc.
      if { $direction eq "input" && [attr $pin capacitance 0] == 0 } {
        lappend unread $bit
      } else {
        lappend problems "$bit has no $check arc from $clock_pin"
      }
      continue
    }
    incr timed
    if { $worst eq "" || $value > $worst } {
      set worst $value
      set worst_bit $bit
    }
  }
  if { $timed == 0 } {
    result 0 $item "no port timed"
    return
  }
  set ports [expr {$timed == 1 ? "1 port" : "$timed ports"}]
  if { $check eq "hold" } {
    set slack [expr {$external - $uncertainty - $worst}]
    set text [format "%s at FF, worst %s hold %.1f + %s = %.1f ps against the minimum input delay %s ps" \
        $ports $worst_bit $worst $uncertainty [expr {$worst + $uncertainty}] $external]
  } else {
    set slack [expr {$period - $external - $uncertainty - $worst}]
    set text [format "%s at SS, worst %s %s %.1f + %s + %s = %.1f ps against the %s period %s ps" \
        $ports $worst_bit [expr {$check eq "setup" ? "setup" : "clock to output"}] $worst $external $uncertainty \
        [expr {$worst + $external + $uncertainty}] $clock $period]
  }
  if { [llength $unread] } {
    append text ", [llength $unread] unread bits without arcs"
  }
  if { $slack < 0 } {
    lappend problems [format "over by %.1f ps" [expr {-$slack}]]
  }
  if { [llength $problems] } {
    append text ", [join [lrange $problems 0 3] {; }]"
  }
  result [expr {[llength $problems] == 0}] $item $text
}

set transition 40.0
set load 5.0
# The budgets in ps of each port group: its worst delay inside the block, and the least one for
# the inputs' hold. A grade of other periods gives its own as VIEWS_BUDGETS, in the same form.
set budgets {
  "tap inputs" {tap_a_data* tap_a_type* tap_a_valid tap_b_data* tap_b_type* tap_b_valid} input clk_tap 510 60
  "tap ready" {tap_a_ready tap_b_ready} output clk_tap 575 {}
  "event outputs" {evt_data* evt_valid} output clk_core 530 {}
  "event ready" {evt_ready} input clk_core 470 470
  "AXI inputs" {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready} input clk_cfg 1175 1175
  "AXI outputs" {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid} output clk_cfg 1175 {}
}
if { [info exists ::env(VIEWS_BUDGETS)] && $::env(VIEWS_BUDGETS) ne "" } {
  set budgets $::env(VIEWS_BUDGETS)
}
foreach {group patterns direction clock maximum minimum} $budgets {
  set check [expr {$direction eq "input" ? "setup" : "output"}]
  if { [catch { budget_check $group func_ss $patterns $direction $clock $check $maximum } message] } {
    result 0 "budget $group" "not evaluated: $message"
  }
}
foreach {group patterns direction clock maximum minimum} $budgets {
  if { $direction eq "input" && [catch { budget_check $group func_ff $patterns $direction $clock hold $minimum } message] } {
    result 0 "budget $group hold" "not evaluated: $message"
  }
}

if { [llength $failed] } {
  puts "FAIL views check: [join $failed {, }]"
  exit 1
}
puts "PASS views check"
