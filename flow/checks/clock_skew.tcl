# Late arrivals are taken at every flop, so the 5% derate widens the spread a
# little rather than hiding part of it.
set name clock_skew_[string tolower $corner]_ps
set arrivals {}
set unclocked {}
set spares 0
foreach pin [flop_clock_pins] {
  if {[spare_cell [[sta::sta_to_db_pin $pin] getInst]]} {
    incr spares
    continue
  }
  set arrival [clock_arrival $pin max]
  if {$arrival eq ""} {
    lappend unclocked [get_full_name $pin]
  } else {
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
}
report_spares "the skew at $corner" $spares
if {[llength $arrivals] == 0} {
  record $name "" "at most 80" 0 "no flop has a clock arrival"
  return
}

set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
puts [format "skew at %s: %d flops, earliest %.1f ps at %s, latest %.1f ps at %s" \
  $corner [llength $arrivals] $earliest $earliest_pin $latest $latest_pin]

set skew [expr {$latest - $earliest}]
set note ""
if {[llength $unclocked]} {
  set note "[llength $unclocked] flops have no clock arrival, [lindex $unclocked 0] first"
}
record $name [format %.1f $skew] "at most 80" [expr {$skew <= 80 && $note eq ""}] $note
