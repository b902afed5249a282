set block [ord::get_db_block]
set flops {}
set flop_insts {}
set spares 0
foreach pin [flop_clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  dict set flop_insts [[$term getInst] getName] 1
  if {[spare_cell [$term getInst]]} {
    incr spares
    continue
  }
  dict set flops "[[$term getInst] getName]/[[$term getMTerm] getName]" none
}
report_spares "the clock gating" $spares

# Walk the clock network from the clk port through buffers, inverters and clock
# gates. A flop reached behind an ICG output counts as gated.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  record gated_flops_pct "" "at least 85" 0 "no clk port or net"
  return
}
set queue [list [$port getNet] ungated]
set visited {}
for {set next 0} {$next < [llength $queue]} {incr next 2} {
  lassign [lrange $queue $next [expr {$next + 1}]] net state
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    set key "[$inst getName]/[[$term getMTerm] getName]"
    if {[dict exists $flops $key]} {
      dict set flops $key $state
    } elseif {[$master getType] eq "BLOCK" || [dict exists $flop_insts [$inst getName]]} {
      continue
    } elseif {[string match ICG* [$master getName]]} {
      set output [$inst findITerm GCLK]
      if {[[$term getMTerm] getName] eq "CLK" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet] gated
      }
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet] $state
        }
      }
    }
  }
}

set counts {gated 0 ungated 0 none 0}
dict for {key state} $flops {
  dict incr counts $state
}
set total [dict size $flops]
puts [format "clock gating: %d flops, %d behind an ICG, %d on ungated clock, %d not reached from clk" \
  $total [dict get $counts gated] [dict get $counts ungated] [dict get $counts none]]
set share [expr {100.0 * [dict get $counts gated] / $total}]
record gated_flops_pct [format %.1f $share] "at least 85" [expr {$share >= 85}]
