set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# slow corner views and the placed database
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach library [lsort [glob $libraries/asap7sc7p5t_*_${vt}_SS_nldm_2*]] {
    read_liberty $library
  }
}
read_liberty $libraries/fakeram7_64x256.lib
read_liberty $libraries/fakeram_256x128.lib
read_db $::env(BME_PLACED)
set block [ord::get_db_block]

# Constraints as committed. A pattern that matches nothing is reported by the
# tool's own warning, which the calling target looks for in this log.
read_sdc $::env(BME_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints, unclocked registers, loops and missing port delays
sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  fail "check_setup reports problems"
}

# macros: placed, fixed, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 9} {
  fail "[llength $macros] macros placed, 9 expected"
}

# standard cells legal
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# every supply pin on its net, and both nets whole and pinned
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "[$inst getName]/[[$term getMTerm] getName] is not on a $type net"
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    fail "$name has no block pin"
  } elseif {[catch {check_power_grid -net $name} message]} {
    fail "$name grid: $message"
  }
}

if {$failures} {
  puts "placed checks: $failures failed"
  exit 1
}
puts "placed checks: passed"
