# Registers a few cells behind the macro's write data.
proc write_registers { inst } {
  set frontier {}
  foreach iterm [$inst getITerms] {
    if { [string match wdata_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
      lappend frontier [$iterm getNet]
    }
  }
  set registers {}
  for { set depth 0 } { $depth < 4 && [llength $frontier] > 0 } { incr depth } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set driver [$iterm getInst]
        if { [regexp {^(DFF|SDF)} [[$driver getMaster] getName]] } {
          dict set registers [$driver getName] 1
          continue
        }
        foreach input [$driver getITerms] {
          if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier [lsort -unique $next]
  }
  return [lsort [dict keys $registers]]
}
