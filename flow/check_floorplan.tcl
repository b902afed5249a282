set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# the flow's own settings
set settings {}
set config [open $::env(BME_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

read_db $::env(BME_PLACED)
if {[info exists ::env(BME_EDIT)] && $::env(BME_EDIT) ne ""} {
  source $::env(BME_EDIT)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

# outline as set, 1.5:1
set die_area [lmap value [dict get $settings DIE_AREA] {expr {round($value * $dbu)}}]
set core_area [lmap value [dict get $settings CORE_AREA] {expr {round($value * $dbu)}}]
if {$die_area ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
  fail "die differs from DIE_AREA"
}
if {abs([$core xMin] - [lindex $core_area 0]) > 54 || abs([$core xMax] - [lindex $core_area 2]) > 54 ||
    abs([$core yMin] - [lindex $core_area 1]) > 270 || abs([$core yMax] - [lindex $core_area 3]) > 270} {
  fail "core differs from CORE_AREA"
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 1.5) > 0.01} {
  fail "core aspect [format %.3f $aspect], 1.5 wanted"
}

# utilization: cells and macros over the core less the keep-out
lassign [dict get $settings BME_KEEPOUT] keepout_width keepout_height
set keepout_x [expr {[$die xMax] - round($keepout_width * $dbu)}]
set keepout_y [expr {[$die yMax] - round($keepout_height * $dbu)}]
set keepout_area [expr {$keepout_width * $keepout_height}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]] - $keepout_area)}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization < 50.0 || $utilization > 56.0} {
  fail [format "utilization %.1f%%, near 52%% wanted" $utilization]
}

# keep-out: no cell, macro, row or pin, and blocked on every routing layer
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout_x $keepout_y [$die xMax] [$die yMax]]} {
    fail "[$inst getName] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keepout_x $keepout_y [$die xMax] [$die yMax]]} {
    fail "row [$row getName] reaches into the keep-out"
  }
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keepout_x && [$box yMin] <= $keepout_y && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
    fail "keep-out is open on [$layer getName]"
  }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keepout_x && [$box yMin] <= $keepout_y && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  fail "keep-out has no placement blockage"
}

# pins: results and scan outputs east, everything else west, on signal layers
set max_layer [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set edge [expr {[string match res_* $name] || [string match scan_out* $name] ? "east" : "west"}]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {$edge eq "east" ? [$die xMax] : [$die xMin]}]
      if {[$box xMin] != $x && [$box xMax] != $x} {
        fail "$name is not on the $edge edge"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $max_layer} {
        fail "$name is on [[$box getTechLayer] getName]"
      }
      if {[overlaps $box $keepout_x $keepout_y [$die xMax] [$die yMax]]} {
        fail "$name lies in the keep-out"
      }
    }
  }
}

# Macros as planned: L0 banks along the north edge as MY and R0 pairs, L1 banks
# along the south edge as R180 and MX pairs, the CTU memory west of both, facing east.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    regexp {bank\\?\[(\d)\\?\]} [$inst getName] -> index
    dict set banks $index $inst
  } elseif {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set ctu $inst
  }
}
foreach {row banks_in_row edge orientations} {north {0 1 2 3} yMax {MY R0 MY R0} south {4 5 6 7} yMin {R180 MX R180 MX}} {
  set previous ""
  foreach index $banks_in_row orientation $orientations {
    set bank [dict get $banks $index]
    set box [$bank getBBox]
    if {[$bank getOrient] ne $orientation} {
      fail "bank $index is [$bank getOrient], $orientation wanted"
    }
    if {abs([$box $edge] - [$core $edge]) > $dbu / 10} {
      fail "bank $index is not on the $row edge"
    }
    if {$previous ne "" && [$box xMin] <= [[$previous getBBox] xMax]} {
      fail "bank $index is not east of the bank before it"
    }
    set previous $bank
  }
}
if {[$ctu getOrient] ne "MY"} {
  fail "CTU memory is [$ctu getOrient], MY wanted"
}
dict for {index bank} $banks {
  if {[[$ctu getBBox] xMax] >= [[$bank getBBox] xMin]} {
    fail "CTU memory is not west of bank $index"
  }
}

# Scan: each chain runs from scan_in to scan_out through scan flops only, every scan
# flop is in one chain and shifts on scan_en. Buffers on the way are passed through.
proc loads {net} {
  set found {}
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      lappend found $term
    }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set master [[$term getInst] getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [[$term getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[loads [$output getNet]]
        }
      }
    } else {
      lappend found $term
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set scan_enable_loads [loads [[$block findBTerm scan_en] getNet]]
set shifting 0
foreach term $scan_enable_loads {
  if {[string match *dbITerm* $term] && [[$term getMTerm] getName] eq "SE" && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
    incr shifting
  }
}
if {$shifting != [dict size $scan_flops]} {
  fail "$shifting of [dict size $scan_flops] scan flops shift on scan_en"
}

set chains [dict get $settings BME_SCAN_CHAINS]
set ports 0
foreach term [$block getBTerms] {
  if {[string match scan_in* [$term getName]]} {
    incr ports
  }
}
if {$ports != $chains} {
  fail "$ports scan inputs for $chains chains"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$end eq ""} {
    set next {}
    set ports {}
    foreach term [loads $net] {
      if {[string match *dbBTerm* $term]} {
        lappend ports [$term getName]
      } elseif {[[$term getMTerm] getName] eq "SI"} {
        lappend next [$term getInst]
      }
    }
    if {[llength $next] == 0 && [llength $ports] > 0} {
      set end [lsearch -inline -glob $ports scan_out*]
      if {$end eq ""} {
        set end [lindex $ports 0]
      }
      break
    }
    if {[llength $next] != 1} {
      fail "chain $chain forks or stops after $length flops"
      break
    }
    set flop [lindex $next 0]
    if {[dict get $scan_flops [$flop getName]]} {
      fail "chain $chain loops at [$flop getName]"
      break
    }
    dict set scan_flops [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at $end"
  }
  puts "chain $chain: $length flops to $end"
}
set outside [llength [lsearch -all [dict values $scan_flops] 0]]
if {$outside} {
  fail "$outside scan flops are in no chain"
}

# signal layers
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  fail "signals may route up to [dict get $settings MAX_ROUTING_LAYER], M7 wanted"
}
if {$failures} {
  puts "floorplan checks: $failures failed"
  exit 1
}
puts "floorplan checks: passed"
