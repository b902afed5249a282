# no net changed (repair off, or a later round with nothing to repair)
set channel [open $::env(RESULTS_DIR)/5_4_eco_touched.txt]
set touched [string trim [read $channel]]
close $channel
if {$touched == 0} {
  file copy -force $::env(RESULTS_DIR)/5_4_eco_repaired.odb $::env(RESULTS_DIR)/5_2_route.odb
  return
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repaired.odb 5_1_grt.sdc
set block [ord::get_db_block]
set out [open $::env(REPORTS_DIR)/5_4_eco.rpt a]

# The router can stop with DRT-1231 (a pin without access point) on nets that
# the ECO did not touch (R5: the scan enable pin of a flop with no changed
# neighbour). The error carries no pin name, so the router's log is copied to a
# file, the named pins' nets lose their wires, and the router runs again.
# It can also end with a violation that its search does not clear (R7 round 1:
# one M3 spacing marker between bank 2's memory and its read data net, left
# from iteration 4 to 64). The nets named in such markers lose their wires and
# the router runs again, at most twice.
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

set drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set messages $::env(LOG_DIR)/5_4_eco_route_messages_r$::env(ECO_ROUND).log
set arguments [list -output_drc $drc -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  file delete -force $drc
  utl::teeFileBegin $messages
  set failed [catch {detailed_route {*}$arguments} message]
  utl::teeFileEnd

  if {!$failed} {
    set channel [open $drc]
    set text [read $channel]
    close $channel
    set violations [regexp -all -line {^\s*violation type} $text]
    if {$violations == 0 || $attempt == 3} {
      break
    }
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

set line "eco: $violations routing violations after the detailed route"
puts $line
puts $out $line
close $out
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
if {$violations > 0} {
  error "eco: $violations routing violations left"
}
