# every clock gate bypassed, its loads moved to the clock ahead of it
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set clock [[$inst findITerm CLK] getNet]
  if {$gated eq "NULL" || $clock eq "NULL"} {
    continue
  }
  foreach term [$gated getITerms] {
    if {[$term isInputSignal]} {
      $term disconnect
      $term connect $clock
      incr moved
    }
  }
}
puts "edit: $moved clock gate loads moved ahead of their gates"
