yosys -import
foreach lib $::env(BME_LIBS) {
  read_liberty -lib -ignore_miss_func $lib
}
read_verilog $::env(BME_NETLIST)
hierarchy -top bme
setattr -mod -unset keep_hierarchy
flatten -separator /
write_json $::env(BME_JSON)
