set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(BME_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Rising clock arrival at a pin for one corner (slow or fast). The path iterator does
# not start the arrival search, so the property is read first.
proc clock_arrival {pin corner min_max} {
  get_property $pin arrival_max_rise
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp " $corner \\^$min_max clk \\^ \\(clock prop\\)" [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || ($min_max eq "max" && $time > $found) || ($min_max eq "min" && $time < $found)} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

proc clock_input {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
      return $term
    }
  }
  return NULL
}

# place_at comes from the pre-tree hook of the same session
proc add_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  place_at $buffer $x $y
  return $buffer
}

# delay buffer in front of a driver's clock input
proc add_delay {inst name} {
  set input [clock_input $inst]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  $input disconnect
  set delay [add_buffer $::delay_cell $name $net $x $y]
  $input connect [[$delay findITerm Y] getNet]
}

# Flop clock pins, macros left out. Hooks are sourced inside a procedure, so tables
# that procedures read are global.
set ::flops {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set term [sta::sta_to_db_pin $pin]
  if {[[[$term getInst] getMaster] getType] ne "BLOCK"} {
    dict set ::flops $pin $term
  }
}

proc spread {corner} {
  set times [lsort -real [lmap pin [dict keys $::flops] {clock_arrival $pin $corner max}]]
  return [list [lindex $times 0] [lindex $times [expr {[llength $times] / 2}]] [lindex $times end]]
}

# memories, their gates and the registers that reach their pins through logic
set ::flop_clocks {}
dict for {pin term} $::flops {
  dict set ::flop_clocks [$term getInst] $pin
}
proc driving_registers {macro} {
  set registers {}
  set queue {}
  foreach term [$macro getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] ne "clk" && [$term getNet] ne "NULL"} {
      lappend queue [$term getNet]
    }
  }
  set visited {}
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net [lindex $queue $next]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[dict exists $::flop_clocks $inst]} {
        dict set registers [dict get $::flop_clocks $inst] 1
      } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend queue [$input getNet]
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set gate [net_driver [[$inst findITerm clk] getNet]]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: no clock gate beside [$inst getName]"
  }
  set registers [driving_registers $inst]
  if {![llength $registers]} {
    error "cts: no register drives [$inst getName]"
  }
  lappend memories $inst $gate $registers
}

# Root buffer and memory branch
# The pin's driver is a BUFx4, which took 74 ps at SS to the register tree's root at
# the centre of the flops, and longer with the memory lines on the same net. One
# BUFx16f beside the pin drives that wire and the lines. Each line starts at whichever
# end of the wire is nearer its gate, with a repeater, because nine long lines on one
# net made it the slowest stage once routed.
set repeater [[ord::get_db] findMaster $::env(BME_MEMORY_CELL)]
set port_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root [add_buffer $repeater clock_root $port_net $pin_x $pin_y]
set root_net [[$root findITerm Y] getNet]
foreach term [$port_net getITerms] {
  if {[$term isInputSignal] && [$term getInst] ne $root} {
    $term disconnect
    $term connect $root_net
  }
}
foreach term [$root_net getITerms] {
  if {[$term isInputSignal]} {
    lassign [[$term getInst] getLocation] tree_x tree_y
  }
}
set spacing [expr {$::env(BME_MEMORY_SPACING) * $dbu}]
set index 0
foreach {macro gate registers} $memories {
  lassign [$gate getLocation] gate_x gate_y
  set root_x $pin_x
  set root_y $pin_y
  if {abs($gate_x - $tree_x) + abs($gate_y - $tree_y) < abs($gate_x - $pin_x) + abs($gate_y - $pin_y)} {
    set root_x $tree_x
    set root_y $tree_y
  }
  set net [[[add_buffer $repeater memory_clock_${index}_0 $root_net $root_x $root_y] findITerm Y] getNet]
  set across [expr {abs($gate_x - $root_x)}]
  set length [expr {$across + abs($gate_y - $root_y)}]
  set count [expr {int(ceil(double($length) / $spacing)) - 1}]
  for {set stage 1} {$stage <= $count} {incr stage} {
    set along [expr {$length * $stage / ($count + 1.0)}]
    if {$along <= $across} {
      set x [expr {$root_x + ($gate_x > $root_x ? $along : -$along)}]
      set y $root_y
    } else {
      set x $gate_x
      set y [expr {$root_y + ($gate_y > $root_y ? $along - $across : $across - $along)}]
    }
    set net [[[add_buffer $repeater memory_clock_${index}_$stage $net $x $y] findITerm Y] getNet]
  }
  [$gate findITerm CLK] connect $net
  incr index
}
estimate_parasitics -placement

# leaf balance
# A leaf of the H-tree sits at its tree point, not among its drivers. R5's
# clkbuf_6_53 stood 45 um east of 17 of its 19 gates, whose clocks came 42 ps after
# the buffer's output, against a median of 6 ps, and its flops were the latest of
# the block. A leaf whose drivers' clocks come more than BME_LEAF_WIRE_PS after its
# output is split at the widest gap between its drivers along the longer side:
# each part gets a buffer at its centre (the leaf itself for the first, a copy on
# the same input for the second), and the wire moves up to the lightly loaded net
# above.
proc leaf_wire {leaf} {
  set output [clock_arrival [get_pins [$leaf getName]/Y] slow max]
  set latest $output
  foreach term [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal]} {
      set latest [expr {max($latest, [clock_arrival [get_pins [$term getName]] slow max])}]
    }
  }
  return [expr {$latest - $output}]
}
proc centre {terms} {
  set x 0
  set y 0
  foreach term $terms {
    lassign [[$term getInst] getLocation] tx ty
    set x [expr {$x + $tx}]
    set y [expr {$y + $ty}]
  }
  return [list [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]]
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set inner 0
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal] && [string match clkbuf_* [[$term getInst] getName]]} {
      set inner 1
    }
  }
  if {!$inner} {
    lappend leaves $inst
  }
}
set split 0
foreach leaf $leaves {
  set wire [leaf_wire $leaf]
  if {$wire <= $::env(BME_LEAF_WIRE_PS)} {
    continue
  }
  set sinks [lmap term [[[$leaf findITerm Y] getNet] getITerms] {
    expr {[$term isInputSignal] ? $term : [continue]}
  }]
  set xs [lmap term $sinks {lindex [[$term getInst] getLocation] 0}]
  set ys [lmap term $sinks {lindex [[$term getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $sinks]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex [[[lindex $sorted $i] getInst] getLocation] $axis] -
                   [lindex [[[lindex $sorted [expr {$i - 1}]] getInst] getLocation] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set first [lrange $sorted 0 [expr {$cut - 1}]]
  set second [lrange $sorted $cut end]
  if {[llength $first] < [llength $second]} {
    lassign [list $second $first] first second
  }
  place_at $leaf {*}[centre $first]
  if {[llength $second]} {
    set copy [add_buffer [$leaf getMaster] "[$leaf getName]_split" [[$leaf findITerm A] getNet] {*}[centre $second]]
    set net [[$copy findITerm Y] getNet]
    foreach term $second {
      $term disconnect
      $term connect $net
    }
  }
  estimate_parasitics -placement
  puts [format "cts: leaf %s, drivers' clocks %.1f ps after its output, split %d and %d, then %.1f and %.1f ps" \
    [$leaf getName] $wire [llength $first] [llength $second] [leaf_wire $leaf] \
    [expr {[llength $second] ? [leaf_wire $copy] : 0}]]
  incr split
}
puts "cts: [llength $leaves] tree leaves, $split split"

# driver balance
# Each driver steps along its ladder toward the median flop arrival at SS, one cell a
# round. It steps up past BME_CLOCK_SLEW_PS at its flops and down only below 60% of
# it, since one step changes the slew by a third or more. A driver that is still
# early by two steps and cannot step down gets a delay buffer in front, because the
# light gates (one or two flops) arrive up to 30 ps before the full ones. Flops
# behind two gates arrive a gate delay late, so the outer gate moves up one tree
# buffer.
set ::delay_cell [[ord::get_db] findMaster $::env(BME_DELAY_CELL)]
set ladders [list $::env(BME_GATE_CELLS) $::env(BME_UNGATED_CELLS)]
set step $::env(BME_SKEW_STEP_PS)
set slew_limit $::env(BME_CLOCK_SLEW_PS)
set climbed {}
for {set round 0} {$round < 4} {incr round} {
  set groups {}
  set slews {}
  set times {}
  dict for {pin term} $::flops {
    set time [clock_arrival $pin slow max]
    set driver [net_driver [$term getNet]]
    dict lappend groups $driver $time
    lappend times $time
    set slew [get_property $pin slew_max]
    if {![dict exists $slews $driver] || [dict get $slews $driver] < $slew} {
      dict set slews $driver $slew
    }
  }
  set times [lsort -real $times]
  set median [lindex $times [expr {[llength $times] / 2}]]
  set resized 0
  set moved 0
  set delayed 0
  dict for {driver group} $groups {
    set offset [expr {[tcl::mathop::+ {*}$group] / [llength $group] - $median}]
    set slew [dict get $slews $driver]
    foreach ladder $ladders {
      set index [lsearch -exact $ladder [[$driver getMaster] getName]]
      if {$index < 0} {
        continue
      }
      set outer [net_driver [[clock_input $driver] getNet]]
      if {$offset > 2 * $step && $outer ne "NULL" && [string match ICG* [[$outer getMaster] getName]]} {
        while {[string match ICG* [[[set parent [net_driver [[clock_input $outer] getNet]]] getMaster] getName]]} {
          set outer $parent
        }
        if {$outer ni $climbed} {
          set upper [[clock_input $parent] getNet]
          [clock_input $outer] disconnect
          [clock_input $outer] connect $upper
          lappend climbed $outer
          incr moved
        }
      } elseif {$index < [llength $ladder] - 1 && ($slew > $slew_limit || $offset > $step)} {
        $driver swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]]
        incr resized
      } elseif {$index > 0 && $offset < -$step && $slew < 0.6 * $slew_limit} {
        $driver swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$index - 1}]]]
        incr resized
      } elseif {$offset < -2 * $step} {
        add_delay $driver "[$driver getName]_skew$round"
        incr delayed
      }
    }
  }
  puts [format "cts: round %d, flop clocks from %.1f to %.1f ps at SS, median %.1f; %d drivers resized, %d delayed, %d gates moved up" \
    $round [lindex $times 0] [lindex $times end] $median $resized $delayed $moved]
  estimate_parasitics -placement
}

# slew after the last round
set resized {}
dict for {pin term} $::flops {
  set driver [net_driver [$term getNet]]
  if {[get_property $pin slew_max] > $slew_limit && $driver ni $resized} {
    foreach ladder $ladders {
      set index [lsearch -exact $ladder [[$driver getMaster] getName]]
      if {$index >= 0 && $index < [llength $ladder] - 1} {
        $driver swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]]
        lappend resized $driver
      }
    }
  }
}
puts "cts: [llength $resized] drivers stepped up for slew"
estimate_parasitics -placement

# Each memory clock should lead the earliest register that drives its pins by
# BME_MEMORY_LEAD_PS at FF, where the macros' 50 ps hold binds. A register short of
# the lead whose clock is still before the median at SS gets a delay buffer on its
# driver, which also narrows the spread. A branch that leads by more than a step over
# the target gets delay buffers in front of its gate, because every ps of lead is
# taken from the setup of the write data and address.
proc memory_lead {macro registers corner} {
  set clock [get_pins [$macro getName]/clk]
  set earliest [tcl::mathfunc::min {*}[lmap register $registers {clock_arrival $register $corner min}]]
  return [expr {$earliest - [clock_arrival $clock $corner min]}]
}
for {set round 0} {$round < 4} {incr round} {
  set median [lindex [spread slow] 1]
  set lifted {}
  foreach {macro gate registers} $memories {
    set clock [clock_arrival [get_pins [$macro getName]/clk] fast min]
    foreach register $registers {
      set driver [net_driver [[dict get $::flops $register] getNet]]
      if {[clock_arrival $register fast min] - $clock < $::env(BME_MEMORY_LEAD_PS) &&
          [clock_arrival $register slow max] < $median && $driver ni $lifted} {
        lappend lifted $driver
      }
    }
  }
  foreach driver $lifted {
    add_delay $driver "[$driver getName]_lead$round"
  }
  puts "cts: lead round $round, [llength $lifted] register drivers delayed"
  if {![llength $lifted]} {
    break
  }
  estimate_parasitics -placement
}
for {set round 0} {$round < 8} {incr round} {
  set delayed 0
  foreach {macro gate registers} $memories {
    if {[memory_lead $macro $registers fast] > $::env(BME_MEMORY_LEAD_PS) + $step} {
      add_delay $gate "[$gate getName]_delay$round"
      incr delayed
    }
  }
  if {!$delayed} {
    break
  }
  estimate_parasitics -placement
}

# tree figures
foreach corner {slow fast} {
  lassign [spread $corner] earliest median latest
  puts [format "cts: flop clocks at %s from %.1f to %.1f ps, median %.1f, spread %.1f" $corner $earliest $latest $median [expr {$latest - $earliest}]]
}
set slew 0
dict for {pin term} $::flops {
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
puts [format "cts: clock slew at the flops at most %.1f ps at SS" $slew]
proc memory_slacks {memories} {
  foreach {macro gate registers} $memories {
    set pins [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input && lib_pin_name != clk"]
    set setup [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
    set hold [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
    puts [format "cts: %s inputs, worst setup slack %.1f ps, worst hold slack %.1f ps" [$macro getName] $setup $hold]
  }
}
foreach {macro gate registers} $memories {
  set clock [get_pins [$macro getName]/clk]
  puts [format "cts: %s clock at %.1f ps at SS, lead %.1f ps at SS and %.1f ps at FF over the earliest of %d registers, slew %.1f ps" \
    [$macro getName] [clock_arrival $clock slow max] [memory_lead $macro $registers slow] [memory_lead $macro $registers fast] \
    [llength $registers] [get_property $clock slew_max]]
}

# port budgets against the built tree, then setup and hold repair at both corners
source $::env(BME_SDC)
estimate_parasitics -placement
memory_slacks $memories
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
memory_slacks $memories
report_worst_slack -max
report_worst_slack -min
