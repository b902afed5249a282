read_db $::env(BME_DB)

if {$::env(BME_POWER_PINS)} {
  write_verilog -include_pwr_gnd $::env(BME_NETLIST)
  exit
}

# taps and fill have no model, so they leave the netlist without supply pins
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(BME_NETLIST)
