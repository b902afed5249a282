# A flop built and tied like a spare, with its clock tied low, but inside a unit,
# so its name does not start with the spare prefix. Runs after spare_cells.tcl.
set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] result_port/spare_dff0]
tie_inputs $flop [$block findNet spare_g0_low]
set spare [[$block findInst spare_g0_dff0] getBBox]
place_near $flop [$spare xMin] [$spare yMin]
puts "edit: [$flop getName] added with its clock tied low"
