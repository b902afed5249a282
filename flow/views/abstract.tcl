read_db $::env(BME_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

write_abstract_lef -bloat_occupied_layers $::env(BME_LEF)

# The tool covers each occupied layer with one rectangle over the whole outline,
# which would close the monitor keep-out to the SoC. Each such rectangle is drawn
# again as two that leave out the keep-out, found as the block's own obstruction
# in the north-east corner.
set keepout ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
if {$keepout eq ""} {
  error "no keep-out obstruction in the north-east corner"
}
lassign $keepout keepout_x keepout_y
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]

set file [open $::env(BME_LEF)]
set lines [split [read $file] "\n"]
close $file
set obstructions 0
set split 0
set edited {}
foreach line $lines {
  if {[string trim $line] eq "OBS"} {
    set obstructions 1
  }
  if {$obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
      && $x2 >= $die_x && $y2 >= $die_y && $x1 < $keepout_x && $y1 < $keepout_y} {
    lappend edited "${indent}RECT $x1 $y1 $x2 $keepout_y ;" "${indent}RECT $x1 $keepout_y $keepout_x $y2 ;"
    incr split
  } else {
    lappend edited $line
  }
}
if {$split == 0} {
  error "no obstruction in the abstract covers the keep-out"
}
set file [open $::env(BME_LEF) w]
puts -nonewline $file [join $edited "\n"]
close $file
puts "abstract: $split obstructions drawn around the keep-out from ($keepout_x, $keepout_y)"
