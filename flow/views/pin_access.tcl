set lef [file normalize $::env(PIN_ACCESS_LEF)]
set out [file normalize $::env(PIN_ACCESS_OUT)]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef
set master [[ord::get_db] findMaster bme]
if {$master eq "NULL"} {
  error "$lef has no macro bme"
}

# top level: every signal pin of bme on a port of its own, buses as buses
set directions {}
set bits {}
set signal_pins 0
foreach term [$master getMTerms] {
  if {[$term getSigType] ne "SIGNAL"} {
    continue
  }
  incr signal_pins
  set name [$term getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
    dict lappend bits $name $bit
  }
  dict set directions $name [string tolower [$term getIoType]]
}
set declarations {}
set connections {}
dict for {name direction} $directions {
  set range ""
  if {[dict exists $bits $name]} {
    set indices [lsort -integer [dict get $bits $name]]
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    if {[llength $indices] != [lindex $indices end] - [lindex $indices 0] + 1} {
      error "bus $name of bme has gaps in its bits"
    }
  }
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set file [open $out/pin_access_top.v w]
puts $file "module pin_access_top ([join [dict keys $directions] {, }]);"
puts $file [join $declarations "\n"]
puts $file "  bme bme (\n[join $connections ",\n"]\n  );\nendmodule"
close $file

read_verilog $out/pin_access_top.v
link_design pin_access_top

# die with a margin around bme, a multiple of every track pitch so that bme's
# pins stay on the tracks of the top level
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin 34.56
set width [expr {[$master getWidth] / double($dbu) + 2 * $margin}]
set height [expr {[$master getHeight] / double($dbu) + 2 * $margin}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set instance [$block findInst bme]
$instance setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$instance setPlacementStatus FIRM

# each port on the die edge facing its pin, on the pin's layer and track
set die [$block getDieArea]
set macro [$instance getBBox]
set edges {}
foreach bterm [$block getBTerms] {
  set iterm [lindex [[$bterm getNet] getITerms] 0]
  set name [[$iterm getMTerm] getName]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set box [$iterm getBBox]
  set length [expr {[$box xMax] - [$box xMin]}]
  if {[$box xMin] == [$macro xMin]} {
    dict set edges $name west
    set x [$die xMin]
  } elseif {[$box xMax] == [$macro xMax]} {
    dict set edges $name east
    set x [expr {[$die xMax] - $length}]
  } else {
    error "pin $name of bme is on neither the west nor the east edge"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x [$box yMin] [expr {$x + $length}] [$box yMax]
  $bpin setPlacementStatus FIRM
}
if {[dict size $edges] != $signal_pins} {
  error "[dict size $edges] ports at the top level for $signal_pins signal pins of bme"
}

set_routing_layers -signal M2-M7
set started [clock seconds]
file delete $out/congestion.rpt $out/drc.rpt
if {[catch {global_route -verbose -allow_congestion -congestion_report_file $out/congestion.rpt} message]} {
  puts "FAIL: global route: $message"
  exit 1
}
set failures 0
if {[file exists $out/congestion.rpt]} {
  set file [open $out/congestion.rpt]
  set overflows [regexp -all -line {^violation type:} [read $file]]
  close $file
  if {$overflows} {
    puts "FAIL: global route overflows in $overflows places (congestion.rpt)"
    incr failures
  }
}

# A pin that the router cannot enter stops detailed_route with DRT-0073 before
# any wire is drawn, so the pins are taken from its messages.
utl::teeStringBegin
set stopped [catch {detailed_route -output_drc $out/drc.rpt -verbose 1} message]
set messages [utl::teeStringEnd]
if {$stopped} {
  foreach {line pin} [regexp -all -inline {No access point for bme/(\S+)} $messages] {
    puts "FAIL: pin $pin of bme has no access point"
  }
  puts "FAIL: detailed route stopped: $message"
  exit 1
}
set seconds [expr {[clock seconds] - $started}]
write_db $out/pin_access.odb

# route shapes of a net, one item for each segment or via
proc route_items {net} {
  set items {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $items
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        lappend items [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      set item {}
      foreach box [$via getBoxes] {
        lappend item [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      lappend items $item
    }
  }
  return $items
}

proc touch {item other} {
  foreach a $item {
    foreach b $other {
      lassign $a layer ax1 ay1 ax2 ay2
      lassign $b other_layer bx1 by1 bx2 by2
      if {$layer eq $other_layer && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        return 1
      }
    }
  }
  return 0
}

proc touches_any {item members} {
  foreach member $members {
    if {[touch $item $member]} {
      return 1
    }
  }
  return 0
}

proc pin_item {layer box} {
  list [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# each pin of bme must be joined to its port by the net's own metal
set pins {west 0 east 0}
set reached {west 0 east 0}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set iterm [lindex [$net getITerms] 0]
  set name [[$iterm getMTerm] getName]
  set edge [dict get $edges $name]
  dict incr pins $edge

  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set port [lindex [$bterm getBPins] 0]
  set joined [list [pin_item $layer [lindex [$port getBoxes] 0]]]
  set items [route_items $net]
  set grown 1
  while {$grown} {
    set grown 0
    set rest {}
    foreach item $items {
      if {[touches_any $item $joined]} {
        lappend joined $item
        set grown 1
      } else {
        lappend rest $item
      }
    }
    set items $rest
  }
  set target [pin_item $layer [$iterm getBBox]]
  if {[touches_any $target $joined]} {
    dict incr reached $edge
  } else {
    puts "FAIL: pin $name of bme ($edge) is not reached from its port"
    incr failures
  }
}

# violations as the router wrote them
set violations 0
set file [open $out/drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
    incr violations
    puts -nonewline "violation: $type"
  } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    puts " ($sources)"
  } elseif {[regexp {^\s*bbox = (.*)$} $line -> where]} {
    puts "  at $where"
  }
}
close $file
if {$violations} {
  puts "FAIL: $violations violations after detailed route (drc.rpt)"
  incr failures
}

if {$signal_pins == 0} {
  puts "FAIL: bme has no signal pin"
  incr failures
}
foreach edge {west east} {
  puts "pin access: [dict get $reached $edge] of [dict get $pins $edge] pins reached on the $edge edge"
}
puts "pin access: $violations violations, routed in $seconds s"
if {$failures} {
  puts "PIN ACCESS FAIL ($failures)"
  exit 1
}
puts "PIN ACCESS PASS"
