set directory [file dirname [info script]]
source $directory/common.tcl

set checks $::env(BME_CHECKS)
set corner $::env(BME_CHECK_CORNER)
set timed [expr {"clock_skew" in $checks || "macro_lead" in $checks}]

if {![file exists $::env(BME_CHECK_DB)]} {
  error "database $::env(BME_CHECK_DB) not found"
}
if {$corner ne ""} {
  read_libraries $corner
}
read_db $::env(BME_CHECK_DB)
if {$corner ne ""} {
  check_liberty
}

# constraints and parasitics
if {$timed} {
  set stem [file rootname $::env(BME_CHECK_DB)]
  if {![file exists $stem.sdc]} {
    error "no SDC beside the database ($stem.sdc)"
  }
  read_sdc $stem.sdc
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl

  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {[file exists $stem.spef]} {
    read_spef $stem.spef
    set parasitics "SPEF $stem.spef"
  } elseif {$routed} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  puts "parasitics at $corner: $parasitics"
}

# Edits run once the parasitics are in place, so that an edit can read arrivals.
# Estimated parasitics are then estimated again for the edited nets, while a SPEF
# stays as read.
if {[info exists ::env(BME_CHECK_EDIT)] && $::env(BME_CHECK_EDIT) ne ""} {
  foreach script $::env(BME_CHECK_EDIT) {
    puts "edit: $script"
    source $script
  }
  if {$timed && ![string match SPEF* $parasitics]} {
    estimate_parasitics [expr {$routed ? "-global_routing" : "-placement"}]
  }
}

set failed 0
foreach check $checks {
  if {[catch {source $directory/$check.tcl} message]} {
    puts "check $check stopped: $message"
    set failed 1
  }
}
exit $failed
