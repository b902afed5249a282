# Early arrivals are taken at both ends, so the 5% derate shortens the lead
# rather than lengthening it. Every register must trail the memory clock by the
# lead, so the earliest one is checked. The mean and latest are reported beside it.
set flop_clocks {}
foreach pin [flop_clock_pins] {
  dict set flop_clocks [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
}

# registers that reach the memory's inputs through combinational logic only
proc driving_registers {macro} {
  global flop_clocks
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
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[dict exists $flop_clocks [$inst getName]]} {
        dict set registers [$inst getName] 1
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

set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set banks [llength [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"]]
set ctu [llength [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]]
if {$banks != 8 || $ctu != 1} {
  record macro_lead_ff_ps "" "at least 40" 0 "$banks window banks and $ctu CTU memories, 8 and 1 expected"
  return
}

foreach cell $macros {
  set macro [sta::sta_to_db_inst $cell]
  if {[regexp {bank\\?\[(\d)\\?\]} [$macro getName] -> index]} {
    set name macro_lead_ff_ps_bank$index
  } else {
    set name macro_lead_ff_ps_ctu
  }
  set clock_term [$macro findITerm clk]
  if {[$clock_term getNet] eq "NULL"} {
    record $name "" "at least 40" 0 "clock pin of [get_full_name $cell] is not connected"
    continue
  }
  set clock [clock_arrival [get_pins -of_objects $cell -filter "lib_pin_name == clk"] min]
  if {$clock eq ""} {
    record $name "" "at least 40" 0 "clock pin of [get_full_name $cell] has no clock arrival"
    continue
  }

  set arrivals {}
  set unclocked 0
  foreach register [driving_registers $macro] {
    set arrival [clock_arrival [dict get $flop_clocks $register] min]
    if {$arrival eq ""} {
      incr unclocked
    } else {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    record $name "" "at least 40" 0 "no clocked register drives [get_full_name $cell]"
    continue
  }

  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "lead at %s: %s clock %.1f ps, %d registers %.1f to %.1f ps, lead %.1f over the earliest, %.1f over the mean, %.1f over the latest" \
    $corner [get_full_name $cell] $clock [llength $arrivals] $earliest $latest \
    [expr {$earliest - $clock}] [expr {$mean - $clock}] [expr {$latest - $clock}]]
  set lead [expr {$earliest - $clock}]
  set note ""
  if {$unclocked} {
    set note "$unclocked driving registers have no clock arrival"
  }
  record $name [format %.1f $lead] "at least 40" [expr {$lead >= 40 && $note eq ""}] $note
}
