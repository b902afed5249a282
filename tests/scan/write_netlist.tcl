read_db $::env(SCAN_DB)

if {[info exists ::env(SCAN_FAULT)]} {
  foreach script $::env(SCAN_FAULT) {
    source $script
  }
}

# physical-only cells (taps, fillers, decaps) carry no signal
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
