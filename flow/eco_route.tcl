# no net changed (repair off, or a later round with nothing to repair)
set channel [open $::env(RESULTS_DIR)/5_4_eco_touched.txt]
set touched [string trim [read $channel]]
close $channel
if {$touched == 0} {
  file copy -force $::env(RESULTS_DIR)/5_4_eco_repaired.odb $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repaired.odb 5_1_grt.sdc
set block [ord::get_db_block]
set out [open $::env(REPORTS_DIR)/5_4_eco.rpt a]

# The router can stop with DRT-1231 (a pin without access point) on nets that
# the ECO did not touch (R5: the scan enable pin of a flop with no changed
# neighbour). The error carries no pin name, so the router's log is copied to a
# file, the named pins' nets lose their wires, and the router runs again.
# Markers of the router's report are checked again on the written database
# (flow/eco_drc.tcl). Nets named in what stands lose their wires and the router
# runs again, at most twice.
proc eco_wire_destroy {block names} {
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# Checks the markers of the router's report on the database as written, in a
# new process (flow/eco_drc.tcl); returns how many stand. The copy is kept
# when a marker stands, for a look at the shapes.
proc eco_markers_checked {routed checked attempt out} {
  set database $::env(RESULTS_DIR)/5_4_eco_route_check_r$::env(ECO_ROUND)_a$attempt.odb
  write_db $database
  set ::env(ECO_DRC_DB) $database
  set ::env(ECO_DRC_REPORT) $routed
  set ::env(ECO_DRC_OUT) $checked
  file delete -force $checked
  set log $::env(LOG_DIR)/5_4_eco_drc_r$::env(ECO_ROUND)_a$attempt.log
  if {[catch {exec {*}$::env(OPENROAD_EXE) -no_init -threads $::env(NUM_CORES) -exit $::env(ECO_DRC) >& $log} message]} {
    error "eco: the marker check failed ($log): $message"
  }
  set channel [open $checked]
  set first [gets $channel]
  close $channel
  if {![regexp {^# standing (\d+)$} $first -> standing]} {
    error "eco: no count in $checked"
  }
  if {$standing == 0} {
    file delete -force $database
  }
  set line "eco: attempt $attempt, [eco_violations $routed] markers in the router's report, $standing of them stand on the database (flow/eco_drc.tcl)"
  puts $line
  puts $out $line
  return $standing
}

# violations in a report of the router; a missing report fails
proc eco_violations {path} {
  if {![file exists $path]} {
    error "eco: no violation report $path"
  }
  set channel [open $path]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

set routed_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set checked $::env(REPORTS_DIR)/5_4_eco_drc_checked.rpt
set messages $::env(LOG_DIR)/5_4_eco_route_messages_r$::env(ECO_ROUND).log
set arguments [list -output_drc $routed_drc -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  set drc $routed_drc
  file delete -force $drc $checked
  utl::teeFileBegin $messages
  set failed [catch {detailed_route {*}$arguments} message]
  utl::teeFileEnd

  if {!$failed} {
    set violations [eco_violations $drc]
    if {$violations > 0 && $violations <= $::env(ECO_MARKER_CHECKS)} {
      set violations [eco_markers_checked $drc $checked $attempt $out]
      set drc $checked
    }
    # each attempt's reports stay beside the last one's
    foreach report [list $routed_drc $checked] {
      if {[file exists $report]} {
        file copy -force $report [file rootname $report]_r$::env(ECO_ROUND)_a$attempt.rpt
      }
    }
    if {$violations == 0 || $attempt == 3} {
      break
    }
    set channel [open $drc]
    set text [read $channel]
    close $channel
    # the report gives database names, brackets escaped
    set names {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
      lappend names $name
    }
    set rerouted [eco_wire_destroy $block [lsort -unique $names]]
    if {$rerouted == 0} {
      break
    }
    puts $out "eco: $violations routing violations after the detailed route, $rerouted nets named in them rerouted"
    continue
  }

  if {$attempt == 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set channel [open $messages]
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  set names {}
  foreach {- pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: DRT-1231 names $pin, which is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL"} {
      lappend names [$net getName]
    }
  }
  set blocked [eco_wire_destroy $block $names]
  if {$blocked == 0} {
    error "eco: DRT-1231 on [expr {[llength $pins] / 2}] pins, no wire left to remove: $message"
  }
  puts $out "eco: detailed route stopped with DRT-1231, $blocked more nets rerouted"
}

set line "eco: $violations routing violations after the detailed route ([file tail $drc])"
puts $line
puts $out $line
close $out
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
if {$violations > 0} {
  error "eco: $violations routing violations left"
}
