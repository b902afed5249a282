# Faults for the scan shift simulation with spare cells present. Two functional
# flops leave their chains, each bypassed by the next flop taking its scan input,
# and the second is rebuilt without scan, as a copied register lands when the scan
# swap is missed. Both must be reported. Runs after spare_cells.tcl.
set block [ord::get_db_block]
set db [ord::get_db]

proc scan_successor {flop} {
  foreach term [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$term getMTerm] getName] eq "SI"} {
      return [$term getInst]
    }
  }
  return ""
}

# two flops with direct scan links, apart from each other, first by name
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [$inst getName] $inst]
  }
}
set chosen {}
set used {}
foreach entry [lsort -index 0 $flops] {
  set flop [lindex $entry 1]
  set next [scan_successor $flop]
  if {$next eq "" || $flop in $used || $next in $used} {
    continue
  }
  lappend chosen $flop $next
  lappend used $flop $next
  if {[llength $chosen] == 4} {
    break
  }
}

# bypass both
foreach {flop next} $chosen {
  set input [[$flop findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $input
}
set bypassed [lindex $chosen 0]
set rebuilt [lindex $chosen 2]

# the second as a plain flop of the same threshold, in the same place
regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} [[$rebuilt getMaster] getName] -> drive vt
set name [$rebuilt getName]
set location [$rebuilt getLocation]
set orient [$rebuilt getOrient]
set nets {}
foreach pin {D CLK QN} {
  dict set nets $pin [[$rebuilt findITerm $pin] getNet]
}
odb::dbInst_destroy $rebuilt
set rebuilt [odb::dbInst_create $block [$db findMaster DFFHQNx[expr {min($drive, 3)}]_ASAP7_75t_$vt] $name]
dict for {pin net} $nets {
  if {$net ne "NULL"} {
    [$rebuilt findITerm $pin] connect $net
  }
}
$rebuilt setOrient $orient
$rebuilt setLocation {*}$location
$rebuilt setPlacementStatus PLACED
puts "scan fault: [$bypassed getName] bypassed, $name bypassed and rebuilt as [[$rebuilt getMaster] getName]"
