# one flop hung on the clock root, ahead of the whole tree
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set pin [lindex [flop_clock_pins] 0]
set term [sta::sta_to_db_pin $pin]
$term disconnect
$term connect $root
puts "edit: [get_full_name $pin] moved to [$root getName]"
