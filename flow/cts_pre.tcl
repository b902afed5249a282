# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# The SRAM clock pins leave the tree builder, which would otherwise balance them
# as registers. They are hung back on the register tree once it is built.
set ::sram_clocks {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set clock_pin [sta::sta_to_db_pin [get_pins -of_objects $macro -filter "lib_pin_name == clk"]]
  set clock_net [$clock_pin getNet]
  foreach term [$clock_net getITerms] {
    if {[$term isOutputSignal]} {
      set gate [[$term getInst] getName]
    }
  }
  lappend ::sram_clocks [get_full_name $macro] [$clock_net getName] $gate
  $clock_pin disconnect
}
puts "cts: [expr {[llength $::sram_clocks] / 3}] SRAM clock pins held out of the tree"
