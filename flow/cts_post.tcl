set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(BME_SDC)
set block [ord::get_db_block]
estimate_parasitics -placement
report_worst_slack -max

# latest arrival over the loaded corners, which is the slow one
proc clock_arrival {pin} {
  set latest 0.0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  return [sta::time_sta_ui $latest]
}

proc earliest_arrival {pins} {
  set earliest 1e9
  foreach pin $pins {
    set earliest [expr {min($earliest, [clock_arrival $pin])}]
  }
  return $earliest
}

proc tree_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

# Each SRAM's clock gate moves up the tree to the first buffer whose output leads
# the earliest register that drives the SRAM's pins by BME_SRAM_LEAD_PS plus the
# gate's own delay, at the slow corner. The lead shrinks to about 60% at the fast
# corner, where the SRAMs' input hold is measured, so it also saves hold buffers.
set moves {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == clk"]
  set gate [tree_driver [[sta::sta_to_db_pin $clock_pin] getNet]]
  set gate_clock [$gate findITerm CLK]
  set inputs [get_pins -of_objects $macro -filter "direction == input && lib_pin_name != clk"]
  set registers {}
  foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    if {[string match {*DFF*} [get_property $cell ref_name]] || [string match {SDFH*} [get_property $cell ref_name]]} {
      lappend registers [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
  }
  if {![llength $registers]} {
    error "cts: no register drives [get_full_name $macro]"
  }
  set earliest [earliest_arrival $registers]
  set through [expr {[clock_arrival $clock_pin] - [clock_arrival [get_pins [$gate getName]/CLK]]}]

  set net [$gate_clock getNet]
  set buffer [tree_driver $net]
  while {$buffer ne "NULL" && [string match BUF* [[$buffer getMaster] getName]]} {
    set lead [expr {$earliest - [clock_arrival [get_pins [$buffer getName]/Y]] - $through}]
    if {$lead >= $::env(BME_SRAM_LEAD_PS)} {
      break
    }
    set net [[$buffer findITerm A] getNet]
    set buffer [tree_driver $net]
  }
  lappend moves $macro $gate $net $registers
}

foreach {macro gate net registers} $moves {
  set gate_clock [$gate findITerm CLK]
  set old [$gate_clock getNet]
  if {$old eq $net} {
    continue
  }
  $gate_clock disconnect
  $gate_clock connect $net

  # a tree buffer left without loads goes, and so on up the tree
  set buffer [tree_driver $old]
  while {[llength [$old getITerms]] == 1 && $buffer ne "NULL" && [string match BUF* [[$buffer getMaster] getName]]} {
    set parent [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old
    set old $parent
    set buffer [tree_driver $old]
  }
}

estimate_parasitics -placement
report_worst_slack -max
foreach {macro gate net registers} $moves {
  set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == clk"]
  set lead [expr {[earliest_arrival $registers] - [clock_arrival $clock_pin]}]
  puts [format "cts: %s clock leads the earliest of its %d registers by %.0f ps at the slow corner, from %s" \
    [get_full_name $macro] [llength $registers] $lead [$net getName]]
}

# port budgets against the built tree, then setup and hold repair at both corners
source $::env(BME_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
