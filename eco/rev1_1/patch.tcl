source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_FIGURES)
load_design rev1_1_start.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set db [ord::get_db]
set out [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
source $::env(REV11_PATCH)
source $::env(REV11_SPARES)

proc report {out line} {
  puts $line
  puts $out $line
}

# hierarchical names are stored with escaped brackets
proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: instance $name is not in the database"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

# The same signal behind buffers, where the copy nearest a new load is taken.
# Nets on a port are left out, so that each port keeps its one buffer.
proc buffered_copies {net} {
  set copies {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[llength [$current getBTerms]] == 0} {
      lappend copies $current
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $copies
}

proc nearest {nets point} {
  set best {}
  set best_distance {}
  foreach net $nets {
    set place [driver_centre $net]
    if {$place eq ""} {
      continue
    }
    set distance [expr {abs([lindex $place 0] - [lindex $point 0]) + abs([lindex $place 1] - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no driven copy among [llength $nets] nets"
  }
  return $best
}

global_route -start_incremental
eco_read_spef $::env(RESULTS_DIR)/rev1_1_start.spef
eco_figures $out start
set start_names [lmap inst [$block getInsts] {$inst getName}]
set start_count [llength $start_names]

# boundary signals of the copied cones
proc boundary_net {block reference} {
  switch [lindex $reference 0] {
    pin {
      set iterm [[find_inst $block [lindex $reference 1]] findITerm [lindex $reference 2]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: no net on [lrange $reference 1 2]"
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no net on port [lindex $reference 1]"
      }
      return [$bterm getNet]
    }
  }
  error "eco: reference $reference is not a boundary"
}

# cells and nets of the cones
set new_cells [dict create]
foreach entry $eco_cells {
  lassign $entry name master_name origin
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  dict set new_cells $name [odb::dbInst_create $block $master $name]
}
set new_nets [dict create]
proc new_net {block name} {
  upvar new_nets new_nets
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $new_nets $name]
}

# A cone pin on a boundary signal waits for the cell's place, which picks the
# nearest buffered copy.
set waiting {}
foreach entry $eco_pins {
  lassign $entry name pin kind
  set iterm [[dict get $new_cells $name] findITerm $pin]
  if {$kind eq "new"} {
    $iterm connect [new_net $block [lindex $entry 3]]
  } else {
    lappend waiting [list $iterm [boundary_net $block [lrange $entry 2 end]]]
  }
}

# the changed registers take their new data; what drove the old data is swept
set touched [dict create]
set old_nets {}
set endpoint_places {}
foreach entry $eco_endpoints {
  if {[lindex $entry 0] ne "pin"} {
    error "eco: endpoint $entry is not a register pin"
  }
  set inst [find_inst $block [lindex $entry 1]]
  set iterm [$inst findITerm [lindex $entry 2]]
  set old [$iterm getNet]
  $iterm disconnect
  lappend old_nets $old
  dict set touched [$old getName] 1
  set reference [lrange $entry 3 end]
  if {[lindex $reference 0] eq "new"} {
    $iterm connect [new_net $block [lindex $reference 1]]
  } else {
    $iterm connect [boundary_net $block $reference]
  }
  lappend endpoint_places [centre $inst]
}

set swept {}
while {[llength $old_nets]} {
  set old_nets [lassign $old_nets net]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]
      || [string match TIE* [[$driver getMaster] getName]]} {
    continue
  }
  set outputs {}
  set loads 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
      incr loads [llength [[$iterm getNet] getBTerms]]
      foreach load [[$iterm getNet] getITerms] {
        incr loads [$load isInputSignal]
      }
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      lappend old_nets $input
      dict set touched [$input getName] 1
    }
  }
  lappend swept [$driver getName]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
  }
}
report $out "eco: [llength $eco_endpoints] register inputs changed, [dict size $new_cells] cells copied, [llength $swept] dead cells swept"
foreach name $swept {
  puts $out "eco: swept $name"
}

# First places: a cell sits at the mean of what it connects, with boundary
# signals at their drivers and changed registers where they are; repeated so
# that places spread along each cone.
set places [dict create]
foreach name [dict keys $new_cells] {
  dict set places $name {}
}
set anchors [dict create]
foreach entry $waiting {
  lassign $entry iterm net
  dict lappend anchors [[$iterm getInst] getName] [driver_centre $net]
}
foreach entry $eco_endpoints place $endpoint_places {
  set reference [lrange $entry 3 end]
  if {[lindex $reference 0] eq "new"} {
    set net [dict get $new_nets [lindex $reference 1]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend anchors [[$iterm getInst] getName] $place
      }
    }
  }
}
for {set pass 0} {$pass < 30} {incr pass} {
  dict for {name inst} $new_cells {
    set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $new_nets [$net getName]]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [[$other getInst] getName]
        if {$neighbour ne $name && [dict exists $places $neighbour] && [dict get $places $neighbour] ne ""} {
          lappend points [dict get $places $neighbour]
        }
      }
    }
    if {[llength $points]} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      dict set places $name [list $x $y]
    }
  }
}

# boundary pins join the copy nearest their cell
foreach entry $waiting {
  lassign $entry iterm net
  set copy [nearest [buffered_copies $net] [dict get $places [[$iterm getInst] getName]]]
  $iterm connect $copy
  dict set touched [$copy getName] 1
}

# legal places for the new cells only
dict for {name inst} $new_cells {
  lassign [dict get $places $name] x y
  if {$x eq ""} {
    error "eco: cell $name has no place"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {60 30}
set travel 0
dict for {name inst} $new_cells {
  set place [centre $inst]
  set travel [expr {max($travel, abs([lindex $place 0] - [lindex [dict get $places $name] 0])
    + abs([lindex $place 1] - [lindex [dict get $places $name] 1]))}]
}
report $out [format "eco: copied cells legalised at most %.1f um from their first places" [expr {$travel / 1000.0}]]

# The copied cones come from synthesis without placement and missed setup by
# 39.1 ps once routed (R11's first ECO). They are sized against their paths
# before routing. The new nets have no extracted parasitics, so every net is
# estimated from placement for this step. Cells of release 1.0 are held and
# nothing is buffered, since a buffer before a held load stops the resizer
# (RSZ-3006).
foreach name $start_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
eco_figures $out copied
eco_func_mode 1
repair_timing -setup -setup_margin $::env(REV11_COPY_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap -verbose
eco_func_mode 0
eco_figures $out sized
detailed_placement -max_displacement {60 30}

# The hold ends with the sizing: a held cell takes no supply connection, and
# 4,203 cells that release 1.0 adds late get theirs from global_connect below.
foreach name $start_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
}

# spare cells in the free sites left
set before_spares [llength [$block getInsts]]
place_spare_cells
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

dict for {name net} $new_nets {
  dict set touched $name 1
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
report $out "eco: round 1, [expr {[llength [$block getInsts]] - $start_count}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental

close $out
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
set channel [open $::env(RESULTS_DIR)/5_4_eco_touched.txt w]
puts $channel $rerouted
close $channel
