# a tenth window bank added to the floorplan
set master [[ord::get_db] findMaster fakeram7_64x256]
set bank [odb::dbInst_create [ord::get_db_block] $master extra_bank]
$bank setLocation 0 0
$bank setPlacementStatus PLACED
puts "edit: [$bank getName] added"
