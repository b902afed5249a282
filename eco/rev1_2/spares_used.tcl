# spare cells as "group xmin ymin xmax ymax state" in um, state used or free
proc write_spare_use {block path} {
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $path w]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
      continue
    }
    set state free
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match TIE* [[$inst getMaster] getName]]} {
        set state used
      }
    }
    set box [$inst getBBox]
    puts $channel [format "%s %.3f %.3f %.3f %.3f %s" $group [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $state]
  }
  close $channel
}

# nets on the inputs that the fix moved, one name a line, for the picture
proc write_fix_nets {block rewires path} {
  set channel [open $path w]
  foreach entry $rewires {
    set name [lindex $entry 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    puts $channel [[[$inst findITerm [lindex $entry 1]] getNet] getName]
  }
  close $channel
}
