# Faults for the scan shift simulation, applied to the database in memory. Both
# must be reported.
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst [lindex [$inst getLocation] 1]]
  }
}
set flops [lsort -integer -index 1 $flops]

# the southmost flop loses its clock, so chain 0 stops shifting
[[lindex $flops 0 0] findITerm CLK] disconnect

# A flop in the northmost chain is bypassed: the next flop takes the same scan
# input, so the chain is one shorter and the bypassed flop is in no chain.
foreach entry [lreverse $flops] {
  set flop [lindex $entry 0]
  set next ""
  foreach term [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$term getMTerm] getName] eq "SI"} {
      set next [$term getInst]
    }
  }
  if {$next ne ""} {
    break
  }
}
set input [[$flop findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $input
puts "scan fault: [$flop getName] bypassed, [[lindex $flops 0 0] getName] has no clock"
