# The check of flow/eco_drc.tcl on a routed database and the router's report of
# the route that wrote it, then on a damaged copy: a stub of the first marker's
# net drawn on the marker's layer up to the marker's edge, which must make that
# marker stand. It is a probe, not a stage:
#   ECO_MARKER_WINDOW=0.5 ECO_DRC=$PWD/flow/eco_drc.tcl DB=<routed .odb> \
#     DRC_REPORT=<router's report> OUT=<folder> openroad -no_init -exit flow/probes/drc_marker.tcl
proc check {database label} {
  set ::env(ECO_DRC_DB) $database
  set ::env(ECO_DRC_REPORT) $::env(DRC_REPORT)
  set ::env(ECO_DRC_OUT) $::env(OUT)/$label.rpt
  exec [info nameofexecutable] -no_init -threads 4 -exit $::env(ECO_DRC) >& $::env(OUT)/$label.log
  set channel [open $::env(OUT)/$label.rpt]
  set first [gets $channel]
  close $channel
  if {![regexp {^# standing (\d+)$} $first -> standing]} {
    error "drc_marker: no count in $::env(OUT)/$label.rpt"
  }
  return $standing
}

set as_written [check $::env(DB) as_written]

read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set channel [open $::env(DRC_REPORT)]
set text [read $channel]
close $channel
if {![regexp {srcs:[^\n]*net:(\S+)[^\n]*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
      $text -> name x1 y1 x2 y2 layer_name]} {
  error "drc_marker: no marker with a net in $::env(DRC_REPORT)"
}
set net [$block findNet $name]
set layer [$tech findLayer $layer_name]
if {$net eq "NULL" || $layer eq "NULL"} {
  error "drc_marker: net $name or layer $layer_name not in the database"
}
set dbu [$block getDbUnitsPerMicron]
set half [expr {[$layer getWidth] / 2}]
set encoder [odb::dbWireEncoder]
if {[$net getWire] eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append [$net getWire]
}
$encoder newPath $layer ROUTED
if {[$layer getDirection] eq "VERTICAL"} {
  set x [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
  set top [expr {round($y1 * $dbu) - $half}]
  $encoder addPoint $x [expr {$top - round(0.5 * $dbu)}]
  $encoder addPoint $x $top
} else {
  set y [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
  set right [expr {round($x1 * $dbu) - $half}]
  $encoder addPoint [expr {$right - round(0.5 * $dbu)}] $y
  $encoder addPoint $right $y
}
$encoder end
write_db $::env(OUT)/damaged.odb
set damaged [check $::env(OUT)/damaged.odb damaged]
file delete $::env(OUT)/damaged.odb

set line "drc_marker: markers standing as written $as_written, with a stub of $name on $layer_name up to the first marker $damaged"
puts $line
set channel [open $::env(OUT)/drc_marker.txt w]
puts $channel $line
close $channel
if {$damaged == 0} {
  error "drc_marker: the stub drawn into the first marker's window was not found"
}
