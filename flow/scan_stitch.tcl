set block [ord::get_db_block]
set chains $::env(BME_SCAN_CHAINS)

# Scan flops fall into as many bands as there are chains, from south to north, and
# each chain runs west to east through its band.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry [lsort -integer -index 1 $band] {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  $port connect $net
  puts "scan: chain $chain has [llength $band] flops"
}

# the cells that held the scan outputs low now drive nothing
eliminate_dead_logic
