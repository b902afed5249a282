# Checks the router's markers after an ECO route again on the database as
# written, in a process of its own (flow/eco_route.tcl runs it).
#
# The router writes its violation report before its post processing (DRT-0180).
# In R7 round 1 that report kept one M3 spacing marker between bank 2's memory
# and window_banks/read_data[1373] from iteration 4 to 64 and through two more
# attempts, while the written database held no M3 shape of that net there, and
# the router's checker (drt::check_drc), reading that database in a new
# process, found nothing in the marker's window; the same checker reported
# exactly that marker once an M3 stub of the net was drawn there
# (flow/probes/drc_marker.tcl). In the routing session itself the checker works
# on the router's own copy of the design, which does not take wires changed in
# the database, so the check runs in a new process.
#
# Each marker is checked in a window ECO_MARKER_WINDOW um around it, and stands
# if the checker reports anything in that window. The checker is not run on the
# whole die: there it reports 1,385 violations on R7's router database
# (5_2_route_drt, which the router itself ended at zero), 901 of them
# end-of-line keep-out, so only the windows of the router's markers are read.
#
# ECO_DRC_DB       routed database
# ECO_DRC_REPORT   the router's violation report of the route that wrote it
# ECO_DRC_OUT      written: "# standing N", then each standing marker with what
#                  the checker found in its window
read_db $::env(ECO_DRC_DB)
set block [ord::get_db_block]

# violations in a report of the router or its checker; a missing report fails
proc eco_violations {path} {
  if {![file exists $path]} {
    error "eco_drc: no violation report $path"
  }
  set channel [open $path]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

set channel [open $::env(ECO_DRC_REPORT)]
set text [read $channel]
close $channel
set markers [regexp -all -inline -line {^violation type:.*\n\s*srcs:.*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
set reported [eco_violations $::env(ECO_DRC_REPORT)]
if {[llength $markers] / 6 != $reported} {
  error "eco_drc: $reported violations in $::env(ECO_DRC_REPORT), [expr {[llength $markers] / 6}] of them parsed"
}
set dbu [$block getDbUnitsPerMicron]
set margin $::env(ECO_MARKER_WINDOW)
set window_report $::env(ECO_DRC_OUT).window
set standing 0
set found_text ""
foreach {marker x1 y1 x2 y2 layer} $markers {
  set box [list [expr {round(($x1 - $margin) * $dbu)}] [expr {round(($y1 - $margin) * $dbu)}] \
    [expr {round(($x2 + $margin) * $dbu)}] [expr {round(($y2 + $margin) * $dbu)}]]
  file delete -force $window_report
  drt::check_drc -box $box -output_file $window_report
  set found [eco_violations $window_report]
  puts "eco_drc: router's marker on $layer at ($x1, $y1): $found violations in its window"
  if {$found > 0} {
    incr standing
    set channel [open $window_report]
    append found_text "# router's marker\n$marker\n# drt::check_drc in its window\n[read $channel]"
    close $channel
  }
}
file delete -force $window_report
set channel [open $::env(ECO_DRC_OUT) w]
puts $channel "# standing $standing"
puts -nonewline $channel $found_text
close $channel
puts "eco_drc: $standing of $reported markers stand"
