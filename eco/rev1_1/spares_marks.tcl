# spare cells as "group xmin ymin xmax ymax" in um, for the layout picture
proc write_spare_marks {block path} {
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $path w]
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
      set box [$inst getBBox]
      puts $channel [format "%s %.3f %.3f %.3f %.3f" $group [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  close $channel
}
