# Faults for the floorplan check, applied to the placed database in memory. Each of
# them must be reported.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# a north bank turned to R0 and the CTU memory facing west
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256" && [string match {*bank\\\[0\\\]*} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
  if {$master eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

# a scan flop in the monitor keep-out, and the chain link after another one cut
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
[lindex $flops 0] setLocation [expr {[$die xMax] - 10 * $dbu}] [expr {[$die yMax] - 10 * $dbu}]
[[lindex $flops 100] findITerm SI] disconnect

# res_valid moved to the west edge
set term [$block findBTerm res_valid]
set pin [lindex [$term getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin $layer [$die xMin] [expr {[$die yMax] / 2}] [expr {[$die xMin] + $width}] [expr {[$die yMax] / 2 + $height}]
$pin setPlacementStatus PLACED

# the keep-out opened on M3
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
    odb::dbObstruction_destroy $obstruction
  }
}
