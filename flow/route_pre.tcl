# The platform derates every layer by 25%. The placed design overflowed only on
# the horizontal layers across the east bank pair (M6 465, M4 201, M2 85 gcell
# edges), with M7 at 4% and M5 at 24% use, so the upper layers, which carry no
# cell pins, are derated by 10% and M4 by 20%.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.10
