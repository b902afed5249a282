set corner $::env(BME_CORNER)

# This corner's cells and the SRAM views, nothing else. The kit ships
# SIMPLE_RVT_FF twice with equal content, so the second read only warns.
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach library [lsort [glob $libraries/*_[string toupper $corner]_*]] {
  read_liberty $library
}
read_liberty $libraries/fakeram7_64x256.lib
read_liberty $libraries/fakeram_256x128.lib
read_db $::env(BME_DB)

# a cell without a timing view would drop out of the model unnoticed
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set signal [lmap term [$master getMTerms] {expr {[$term getSigType] ni {POWER GROUND}}}]
  if {1 in $signal && [get_lib_cells -quiet */$name] eq ""} {
    error "$name has signal pins but no Liberty view at $corner"
  }
}

# parasitics
if {[file exists $::env(BME_SPEF)]} {
  read_spef $::env(BME_SPEF)
  puts "parasitics: extracted, read from $::env(BME_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: no extraction at $::env(BME_SPEF), estimated from placement with the platform's layer RC"
}

set ::clock_tree_built 1
read_sdc $::env(BME_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name bme_$corner -cell_name bme $::env(BME_LIBERTY)
