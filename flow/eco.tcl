source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_FIGURES)
# Round 1 reads the router's database, each later round the previous round's
# routed and extracted result (ECO_INPUT, without its suffix).
set round $::env(ECO_ROUND)
set input $::env(ECO_INPUT)
set prefix [expr {$round == 1 ? "" : "r$round "}]
load_design $input.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set out [open $::env(REPORTS_DIR)/5_4_eco.rpt [expr {$round == 1 ? "w" : "a"}]]
set touched_file $::env(RESULTS_DIR)/5_4_eco_touched.txt
file delete -force $touched_file

eco_read_spef $::env(RESULTS_DIR)/$input.spef
eco_figures $out "${prefix}before"

# master, place and nets of every instance
proc footprints {block} {
  set result [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $result
}

proc wire_caps {names} {
  set caps {}
  foreach name $names {
    sta::redirect_string_begin
    report_net -corner slow $name
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance:?\s+(\S+)} $text -> cap]} {
      error "eco: no wire capacitance for net $name:\n$text"
    }
    lappend caps $cap
  }
  return $caps
}

# A later round with nothing to repair leaves the database as it is, and the
# route session then has no net to route.
eco_func_mode 1
set setup_met [expr {[sta::worst_slack -corner slow -max] >= 0}]
eco_func_mode 0
set clean [expr {$setup_met && [sta::worst_slack -corner slow -min] >= 0
  && [sta::worst_slack -corner fast -min] >= 0 && [sta::max_slew_violation_count] == 0
  && [sta::max_capacitance_violation_count] == 0}]
if {!$::env(ECO_REPAIR) || ($round > 1 && $clean)} {
  set line [expr {$::env(ECO_REPAIR) ? "eco: round $round, nothing to repair, database unchanged" : "eco: repair off, database unchanged"}]
  puts $line
  puts $out $line
  close $out
  file copy -force $::env(RESULTS_DIR)/$input.odb $::env(RESULTS_DIR)/5_4_eco_repaired.odb
  set channel [open $touched_file w]
  puts $channel 0
  close $channel
  exit
}

# The wire capacitance of some nets is read again after the repair, and those
# that the ECO leaves alone must keep their extracted values.
set before [footprints $block]
set probes {}
foreach net [$block getNets] {
  if {[llength $probes] == 20} {
    break
  }
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"
      && [string first / [$net getName]] < 0 && [llength [$net getITerms]] > 3} {
    lappend probes [$net getName]
  }
}
set probe_caps [wire_caps $probes]

# Nets that the repair changes get Steiner estimates, and every other net keeps
# its extracted parasitics. Estimates from global routes stopped R3's setup
# repair with RSZ-0074 on rebuffered nets, which have no global route.
est::set_parasitics_src placement
global_route -start_incremental

# The slew and capacitance repair estimates the nets that it changes with the
# platform's signal wire RC times ECO_WIRE_RES_SCALE and ECO_WIRE_CAP_SCALE. On
# R6's routed and extracted database (5,831 nets of 40 um and more,
# flow/probes/wire_rc.tcl), routed wire capacitance was 1.24 times the estimate
# at the median and 1.57 at the 90th percentile, and none of the four pins over
# 320 ps was estimated over it; with R x1.5 and C x2.0 the 99th percentile is
# 1.04 for capacitance and 1.06 for slew, and all four are estimated over
# 320 ps. R6's ECO had inserted buffers whose routed wires then broke the slew
# limit (wire15791: 49.5 fF routed on 10 loads 108 um away). Setup and hold
# repair go back to the platform's RC: with the scale kept, every net around a
# resized driver read about twice its extracted delay, and on R6's database the
# setup repair went from -45.8 to -271 ps in 700 moves without converging.
set scene [sta::cmd_scene]
set platform_rc [list [expr {[est::wire_signal_resistance $scene] * 1e-9}] [expr {[est::wire_signal_capacitance $scene] * 1e9}]]
proc eco_wire_rc {out resistance capacitance} {
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  set scene [sta::cmd_scene]
  set line [format "eco: changed nets estimated at %.2f ohm/um and %.4f fF/um" \
    [expr {[est::wire_signal_resistance $scene] * 1e-6}] [expr {[est::wire_signal_capacitance $scene] * 1e9}]]
  puts $line
  puts $out $line
}
eco_wire_rc $out [expr {[lindex $platform_rc 0] * $::env(ECO_WIRE_RES_SCALE)}] \
  [expr {[lindex $platform_rc 1] * $::env(ECO_WIRE_CAP_SCALE)}]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
eco_figures $out "${prefix}design"
eco_wire_rc $out {*}$platform_rc

# setup in sign-off's func mode (scan_en held at 0, eco_figures.tcl), then hold
# with scan_en free and without leave to break setup. R6's round 1 repaired the
# flow's scan_en to clock gate SE paths at 1 GHz and cloned the test-enable
# tree, whose routed wires then broke the slew limit (clone15919 to 15921).
# Buffer removal stays off: on R3's routed database it crashed (signal 11 in
# UnbufferMove, after RSZ-0075 on a shuffle net).
eco_func_mode 1
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
eco_func_mode 0
eco_figures $out "${prefix}setup"
repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
eco_figures $out "${prefix}hold"
set probe_repaired [wire_caps $probes]

# only new and changed cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# reroute every net whose pins changed or moved
set after [footprints $block]
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [dict get $after $name]
  set changed {}
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange $now 0 2]} {
    foreach old [lindex [dict get $before $name] 3] new [lindex $now 3] {
      if {$old ne $new} {
        lappend changed $old $new
      }
    }
  } else {
    set changed [lindex $now 3]
  }
  foreach net_name $changed {
    if {$net_name eq ""} {
      continue
    }
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net_name $net
    }
  }
}
set compared 0
foreach name $probes cap $probe_caps repaired $probe_repaired {
  if {![dict exists $touched $name]} {
    if {$cap ne $repaired} {
      error "eco: net $name lost its extracted parasitics in the repair ($cap, then $repaired)"
    }
    incr compared
  }
}
if {$compared == 0} {
  error "eco: no untouched net left to compare parasitics on"
}

foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set line "eco: round $round, [expr {[llength [$block getInsts]] - [dict size $before]}] cells added,\
  [dict size $touched] nets rerouted"
puts $line
puts $out $line
global_route -end_incremental

close $out
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
set channel [open $touched_file w]
puts $channel [dict size $touched]
close $channel
