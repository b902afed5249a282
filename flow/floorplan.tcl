set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# monitor keep-out in the north-east corner
lassign $::env(BME_KEEPOUT) keepout_width keepout_height
set keepout_x [expr {[$die xMax] - round($keepout_width * $dbu)}]
set keepout_y [expr {[$die yMax] - round($keepout_height * $dbu)}]
odb::dbBlockage_create $block $keepout_x $keepout_y [$die xMax] [$die yMax]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $keepout_x $keepout_y [$die xMax] [$die yMax]
  }
}

# Rows under the keep-out are cut back to its west edge, so that no tap, filler or
# rail lands there.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($keepout_x - $row_x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
}

source [file join [file dirname [info script]] scan_swap.tcl]
