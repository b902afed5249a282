# every memory clock pin moved to the leaf of the latest flop
set latest ""
foreach pin [flop_clock_pins] {
  set arrival [clock_arrival $pin max]
  if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
    set latest $arrival
    set leaf [[sta::sta_to_db_pin $pin] getNet]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set term [$inst findITerm clk]
    $term disconnect
    $term connect $leaf
  }
}
puts "edit: memory clocks moved to [$leaf getName], [format %.1f $latest] ps"
