# every spare cell within 40 um of the core centre removed, leaving a hole
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cx [expr {([$core xMin] + [$core xMax]) / 2.0}]
set cy [expr {([$core yMin] + [$core yMax]) / 2.0}]
set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match spare_* [$inst getName]]
      && hypot(([$box xMin] + [$box xMax]) / 2.0 - $cx, ([$box yMin] + [$box yMax]) / 2.0 - $cy) < 40 * $dbu} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "edit: $removed spare cells removed within 40 um of the core centre"
