# Every standard cell with a function counts. Taps and fillers do not.
set counts {SLVT 0 LVT 0 RVT 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [physical_only $master]} {
    continue
  }
  switch -glob -- [$master getName] {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    default { dict incr counts other }
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  record slvt_cells_pct "" "at most 25" 0 "no standard cells"
  return
}

set shares {}
dict for {vt count} $counts {
  dict set shares $vt [expr {100.0 * $count / $total}]
}
puts [format "vt mix: %d cells, SLVT %d (%.1f%%), LVT %d (%.1f%%), RVT %d (%.1f%%), other %d" $total \
  [dict get $counts SLVT] [dict get $shares SLVT] [dict get $counts LVT] [dict get $shares LVT] \
  [dict get $counts RVT] [dict get $shares RVT] [dict get $counts other]]
set share [dict get $shares SLVT]
record slvt_cells_pct [format %.1f $share] "at most 25" [expr {$share <= 25}]
