read_db $::env(SPARES_DB)
source [file join [file dirname [info script]] spares.tcl]
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set start [clock milliseconds]
place_spare_cells {*}$::env(SPARES_ARGS)
puts [format "spares: placed in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# every cell of the start stays where it was
set moved 0
dict for {name place} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} {
    incr moved
  }
}
if {$moved} {
  error "spares: $moved cells of the start moved or went"
}
puts "spares: [dict size $before] cells of the start in place"

# a bad case edits the result, and the check must then fail
if {[info exists ::env(SPARES_EDIT)]} {
  source $::env(SPARES_EDIT)
  spare_cells_check [lindex $::env(SPARES_ARGS) 1]
}

check_placement -verbose
puts "spares: check_placement clean"

# spare cells for the picture
source [file join [file dirname [info script]] spares_marks.tcl]
write_spare_marks $block $::env(SPARES_OUT)/spares_marks.txt

write_def $::env(SPARES_OUT)/bme_spares.def
write_db $::env(SPARES_OUT)/bme_spares.odb
