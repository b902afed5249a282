set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
report_worst_slack -max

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
      if {[$output getNet] eq "NULL"} {
        continue
      }
      lappend tree_outputs [get_pins [$inst getName]/Y]
      lappend nets [$output getNet]
    }
  }
}
# The tree builder removes a gated clock net that has lost its only sink, so the
# net is made again on the gate's output where it is gone.
foreach {name net_name gate_name} $::sram_clocks {
  set macro [get_cells $name]
  set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == clk"]
  set gate [$block findInst $gate_name]
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    [$gate findITerm GCLK] connect $net
  }
  [sta::sta_to_db_pin $clock_pin] connect $net

  set registers [get_fanin -flat -startpoints_only -to [get_pins -of_objects $macro -filter "direction == input && lib_pin_name != clk"]]
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [clock_arrival $register]}]
  }
  set registers_at [expr {$sum / [llength $registers]}]

  set gate_input [$gate findITerm CLK]
  set through [expr {[clock_arrival $clock_pin] - [clock_arrival [get_pins [$gate getName]/CLK]]}]
  set wanted [expr {$registers_at - $::env(BME_SRAM_LEAD_PS) - $through}]

  # Only buffers within BME_SRAM_TAP_UM of the gate are taken, because a longer
  # clock wire costs more delay than the lead it buys.
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_cost 1e9
  foreach output $tree_outputs {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $output]] getLocation] x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    if {$distance > $::env(BME_SRAM_TAP_UM)} {
      continue
    }
    set cost [expr {abs([clock_arrival $output] - $wanted)}]
    if {$cost < $best_cost} {
      set best $output
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    puts "cts: $name has no tree buffer within $::env(BME_SRAM_TAP_UM) um and stays on its own branch"
    continue
  }
  $gate_input disconnect
  $gate_input connect [sta::sta_to_db_net [get_nets -of_objects $best]]
  estimate_parasitics -placement
  report_worst_slack -max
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
