# Figures of the ECO stage, in ps and fF. A figure that cannot be read stops the
# stage, so that a missing path or annotation never reads as a pass.

proc eco_read_spef {spef} {
  # one read for each corner: a single read left the fast corner's hold off
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
  # Drivers without a load (unread inputs, tie and dummy load cells) have no
  # wire, so only a loaded net without parasitics counts.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $text -> count names partial]} {
    error "eco: parasitic annotation not reported:\n$text"
  }
  set block [ord::get_db_block]
  set missing $partial
  foreach name $names {
    set term [expr {[string first / $name] < 0 ? [$block findBTerm $name] : [$block findITerm $name]}]
    if {$term eq "NULL"} {
      error "eco: unannotated driver $name not found"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    foreach bterm [$net getBTerms] {
      incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
    }
    if {$loads > 0} {
      incr missing
    }
  }
  if {$missing > 0} {
    error "eco: $missing loaded nets without parasitics from $spef"
  }
}

proc eco_slack {corner kind} {
  set value [sta::worst_slack -corner $corner -$kind]
  if {$value > 1e20} {
    error "eco: no $kind path at corner $corner"
  }
  return $value
}

# Setup is read as sign-off's func mode reads it, with scan_en held at 0: the
# flow's constraints leave scan_en free at 1 GHz (flow/constraints.tcl), and the
# clock gates' SE pins then read a miss that no sign-off mode has (R6 round 1:
# -119.8 ps in the flow's reading, +6.45 ps with scan_en at 0). Hold and the
# electrical figures are read with scan_en free, so that the shift paths count.
proc eco_func_mode {on} {
  if {$on} {
    set_case_analysis 0 [get_ports scan_en]
  } else {
    unset_case_analysis [get_ports scan_en]
  }
}

proc eco_figures {out label} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  eco_func_mode 1
  set setup [list [eco_slack slow max] [total_negative_slack -corner slow -max] [sta::endpoint_violation_count max]]
  eco_func_mode 0
  set line [format "%-6s func setup SS %7.1f (TNS %8.1f, %d endpoints)  hold SS %6.1f  hold FF %6.1f  slew %d  cap %d  cells %d (SLVT %.1f%%)" \
    $label {*}$setup \
    [eco_slack slow min] [eco_slack fast min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    $cells [expr {100.0 * $slvt / $cells}]]
  puts $line
  puts $out $line
}
