set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

proc clock_arrival {pin} {
  set latest 0.0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  return [sta::time_sta_ui $latest]
}

# Each SRAM clock must lead the registers that drive the SRAM's inputs by
# BME_SRAM_LEAD_PS at the slow corner. That leaves at least 40 ps at the fast corner,
# enough for the SRAMs' 50 ps hold without a buffer on every input. The SRAM's clock
# gate moves to the output nearby of an ungated tree buffer whose arrival comes
# nearest to that.
set tree_outputs {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      lappend tree_outputs [get_pins [$inst getName]/Y]
      lappend nets [$output getNet]
    }
  }
}
foreach {name net_name} $::sram_clocks {
  set macro [get_cells $name]
  set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == clk"]
  set net [$block findNet $net_name]
  [sta::sta_to_db_pin $clock_pin] connect $net

  set registers [get_fanin -flat -startpoints_only -to [get_pins -of_objects $macro -filter "direction == input && lib_pin_name != clk"]]
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [clock_arrival $register]}]
  }
  set registers_at [expr {$sum / [llength $registers]}]

  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set gate [$term getInst]
    }
  }
  set gate_input [$gate findITerm CLK]
  set through [expr {[clock_arrival $clock_pin] - [clock_arrival [get_pins [$gate getName]/CLK]]}]
  set wanted [expr {$registers_at - $::env(BME_SRAM_LEAD_PS) - $through}]

  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_cost 1e9
  foreach output $tree_outputs {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $output]] getLocation] x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    set cost [expr {abs([clock_arrival $output] - $wanted) + $distance / 10.0}]
    if {$cost < $best_cost} {
      set best $output
      set best_cost $cost
    }
  }
  $gate_input disconnect
  $gate_input connect [sta::sta_to_db_net [get_nets -of_objects $best]]
  estimate_parasitics -placement
  set lead [expr {$registers_at - [clock_arrival $clock_pin]}]
  puts [format "cts: %s clock leads its %d registers by %.0f ps at the slow corner, from %s" \
    $name [llength $registers] $lead [get_full_name $best]]
}

# port budgets against the built tree, then setup and hold repair at both corners
source $::env(BME_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
