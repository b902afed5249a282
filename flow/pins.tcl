set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]

# clock root at the middle of the west edge
set middle [expr {$height / 2}]
set_io_pin_constraint -pin_names clk -region left:[expr {$middle - 1}]-[expr {$middle + 1}]

# fills, command, reset and scan inputs on the west edge
set_io_pin_constraint -pin_names {rst_n ref_fill_* ctu_fill_* cmd_* scan_en scan_in*} -region left:*

# result and scan outputs on the east edge, clear of the keep-out
set below_keepout [expr {$height - [lindex $::env(BME_KEEPOUT) 1] - 2}]
set_io_pin_constraint -pin_names {res_* scan_out*} -region right:0-$below_keepout
