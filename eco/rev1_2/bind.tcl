source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_FIGURES)
load_design rev1_2_start.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
source $::env(REV12_CUT)

# revision 1.1's procedures (find_inst, centre, driver_centre) without running
# its script, which stays as released
set channel [open $::env(REV11_PATCH_SCRIPT)]
set command {}
foreach line [split [read $channel] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^proc\s} $command]} {
      eval $command
    }
    set command {}
  }
}
close $channel

# the changed registers must be those of release 1.1
foreach entry $cut_registers {
  if {[catch {find_inst $block [lindex $entry 0]} inst] || ![[$inst getMaster] isSequential]
      || [$inst findITerm [lindex $entry 1]] eq "NULL"} {
    error "eco: register [lindex $entry 0] with pin [lindex $entry 1] is not in release 1.1's layout"
  }
}
report $out "eco: [llength $cut_registers] changed registers found in release 1.1's layout"

# spare cells by group and kind; a spare is free while its output is open
set kinds {AO22 mux AOI22 aoi NAND2 nand NOR2 nor XOR2 xor INV inv BUF buf}
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_([a-z]+)\d$} [$inst getName] -> group kind]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] eq "NULL"} {
    set free [expr {[dict exists $spares $group $kind] ? [dict get $spares $group $kind] : {}}]
    dict set spares $group $kind [linsert $free end $inst]
  }
}
report $out "eco: [dict size $spares] spare groups with free gates"

proc point_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc group_centre {insts} {
  set xs [lmap inst $insts {lindex [centre $inst] 0}]
  set ys [lmap inst $insts {lindex [centre $inst] 1}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc net_distance {net point} {
  set distance [expr {1e12}]
  foreach other [$net getITerms] {
    set distance [expr {min($distance, [point_distance [centre [$other getInst]] $point])}]
  }
  return $distance
}

# A net's distance from a point is that of its nearest pin, so that a load
# joins the route where it runs. A register's own output is taken only where
# no buffered copy carries the signal, since the registers keep their sizes.
proc nearest_net {block candidates point} {
  set best {}
  foreach candidate $candidates {
    lassign $candidate name pin
    if {$name eq "port"} {
      continue
    }
    set iterm [[find_inst $block $name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set register [[[$iterm getInst] getMaster] isSequential]
    set key [list $register [net_distance $net $point]]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0 0]
        || ([lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] < [lindex $best 0 1])} {
      set best [list $key $net]
    }
  }
  if {$best eq ""} {
    error "eco: no net carries [lindex $candidates 0]"
  }
  return [lindex $best 1]
}

global_route -start_incremental
eco_read_spef $::env(RESULTS_DIR)/rev1_2_start.spef
eco_figures $out start

set touched [dict create]
set used {}
set open {}

# Gates of release 1.1 that already have the new cells' form, with a tie where
# the new signal enters: the input moves to the nearest net that carries it.
foreach entry $cut_rewires {
  lassign $entry name pin source
  set inst [find_inst $block $name]
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  set driver {}
  foreach other [$tie getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} {
    error "eco: $name $pin is not on a tie cell"
  }
  set net [nearest_net $block [lindex $source 1] [centre $inst]]
  set distance [expr {[net_distance $net [centre $inst]] / double([$block getDbUnitsPerMicron])}]
  $iterm disconnect
  $iterm connect $net
  dict set touched [$tie getName] 1
  dict set touched [$net getName] 1
  report $out [format "eco: %s %s moved from %s to %s, whose nearest pin is %.1f um away" $name $pin \
    [$driver getName] [$net getName] $distance]
  set loads 0
  foreach other [$tie getITerms] {
    incr loads [$other isInputSignal]
  }
  if {$loads == 0} {
    lappend open [list [$driver getName] [[$driver getMaster] getName] $name]
  }
}
foreach entry $cut_endpoints {
  lassign $entry name pin alternatives
  set register [find_inst $block $name]
  set place [centre $register]

  # The group and network with the least wire: the distance from the group to
  # the register and to the nearest pin of each signal that it takes.
  set choice {}
  foreach gates $alternatives {
    set needed [dict create]
    foreach gate $gates {
      dict incr needed [dict get $kinds [lindex $gate 1]]
    }
    dict for {group free} $spares {
      set fits 1
      dict for {kind count} $needed {
        if {![dict exists $free $kind] || [llength [dict get $free $kind]] < $count} {
          set fits 0
        }
      }
      if {!$fits} {
        continue
      }
      set where [group_centre [concat {*}[dict values $free]]]
      set distance [point_distance $where $place]
      foreach gate $gates {
        foreach input [lindex $gate 2] {
          if {[lindex $input 1 0] eq "net"} {
            set net [nearest_net $block [lindex $input 1 1] $where]
            set distance [expr {$distance + [net_distance $net $where]}]
          }
        }
      }
      if {$choice eq "" || $distance < [lindex $choice 1]} {
        set choice [list $group $distance $gates [point_distance $where $place]]
      }
    }
  }
  if {$choice eq ""} {
    error "eco: no spare group left for $name"
  }
  lassign $choice group - gates

  # bind each gate to a spare of the group and give it an output net
  set bound [dict create]
  foreach gate $gates {
    lassign $gate id kind
    set free [dict get $spares $group]
    set kind [dict get $kinds $kind]
    set inst [lindex [dict get $free $kind] 0]
    dict set spares $group $kind [lrange [dict get $free $kind] 1 end]
    set net [odb::dbNet_create $block rev1_2_[string map {spare_ {}} [$inst getName]]]
    [$inst findITerm Y] connect $net
    dict set touched [$net getName] 1
    dict set bound $id [list $inst $net]
    lappend used [list $name $id [$inst getName] [[$inst getMaster] getName]]
  }

  # inputs leave the group's ties, unless the mapping keeps them there
  foreach gate $gates {
    lassign $gate id kind inputs
    set inst [lindex [dict get $bound $id] 0]
    foreach input $inputs {
      lassign $input input_pin source
      set iterm [$inst findITerm $input_pin]
      set tie [$iterm getNet]
      switch [lindex $source 0] {
        net {
          set net [nearest_net $block [lindex $source 1] [centre $inst]]
        }
        gate {
          set net [lindex [dict get $bound [lindex $source 1]] 1]
        }
        tie {
          set net [$block findNet spare_g${group}_[expr {[lindex $source 1] eq "high" ? "high" : "low"}]]
        }
      }
      if {$net ne $tie} {
        $iterm disconnect
        $iterm connect $net
        dict set touched [$tie getName] 1
        dict set touched [$net getName] 1
      }
    }
  }

  # the register takes the new data; the gate that drove zero keeps its place
  set iterm [$register findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [lindex [dict get $bound g0] 1]
  dict set touched [$old getName] 1
  set loads 0
  foreach other [$old getITerms] {
    incr loads [$other isInputSignal]
  }
  if {$loads == 0} {
    foreach other [$old getITerms] {
      if {[$other isOutputSignal]} {
        lappend open [list [[$other getInst] getName] [[[$other getInst] getMaster] getName] $name]
      }
    }
  }
  report $out [format "eco: %s bound to group %d, %.1f um from the register, %.1f um to it and its signals" \
    $name $group [expr {[lindex $choice 3] / double([$block getDbUnitsPerMicron])}] \
    [expr {[lindex $choice 1] / double([$block getDbUnitsPerMicron])}]]
}

foreach entry $used {
  puts $out "eco: used [join $entry { }]"
}
foreach entry $open {
  puts $out "eco: open output [join $entry { }]"
}
report $out "eco: [llength $cut_rewires] inputs moved off ties, [llength $used] spare gates used, [llength $open] cells left with open outputs"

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
report $out "eco: [expr {[llength $cut_endpoints] + [llength $cut_rewires]}] changes, no cell added, $rerouted nets rerouted"
global_route -end_incremental

close $out
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
set channel [open $::env(RESULTS_DIR)/5_4_eco_touched.txt w]
puts $channel $rerouted
close $channel
