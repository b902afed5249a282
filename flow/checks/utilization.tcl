# Utilization is cells and macros over the core less the 20 x 20 um keep-out. The
# cells' share of the rows beside the macros is printed as well, because that is
# the density the placer works to.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macros [expr {$macros + $area}]
  } elseif {![physical_only $master]} {
    set cells [expr {$cells + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
if {$cells == 0 || $core_area == 0 || $rows == 0} {
  record floorplan_utilization_pct "" "50 to 54" 0 "no cells, core or rows in the database"
  return
}

set utilization [expr {100.0 * ($cells + $macros) / ($core_area - 20 * 20)}]
puts [format "utilization: cells %.0f um2, macros %.0f um2, core %.0f um2, rows %.0f um2, cells over rows %.1f%%" \
  $cells $macros $core_area $rows [expr {100.0 * $cells / $rows}]]
record floorplan_utilization_pct [format %.1f $utilization] "50 to 54" [expr {$utilization >= 50 && $utilization <= 54}]
