# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# The SRAM clock pins leave the tree builder, which would otherwise balance them
# as registers. They are hung back on the register tree once it is built.
set ::sram_clocks {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set clock_pin [sta::sta_to_db_pin [get_pins -of_objects $macro -filter "lib_pin_name == clk"]]
  lappend ::sram_clocks [get_full_name $macro] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}
puts "cts: [expr {[llength $::sram_clocks] / 2}] SRAM clock pins held out of the tree"
