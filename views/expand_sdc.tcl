# A file sourced from the constraints folder takes the place of its source line, with the
# indentation of that line. Any other source line stops the run, because its file would not be
# handed over.
proc expand {path indent} {
  set channel [open $path r]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel

  set result {}
  foreach line $lines {
    if { [regexp {^\s*set constraints_dir } $line] } {
      continue
    }
    if { [regexp {^(\s*)source \$constraints_dir/(\S+)\s*$} $line -> own_indent name] } {
      set included [file join [file dirname $path] $name]
      if { ![file readable $included] } {
        error "$path sources $name, which is missing"
      }
      lappend result {*}[expand $included "$indent$own_indent"]
      continue
    }
    if { [regexp {^\s*source\s} $line] || [string match {*$constraints_dir*} $line] } {
      error "$path: cannot expand '[string trim $line]'"
    }
    if { $line eq "" } {
      lappend result ""
    } else {
      lappend result "$indent$line"
    }
  }
  return $result
}

lassign $argv input output
if { $output eq "" } {
  puts stderr "usage: tclsh expand_sdc.tcl MODE.sdc OUTPUT.sdc"
  exit 1
}
set text [join [expand $input ""] "\n"]
set channel [open $output w]
puts $channel $text
close $channel
