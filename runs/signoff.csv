name,figure,value
bme,bench_block_cycles,215
bme,bench_search_cycles,109
bme,cell_area_um2,11519.9
bme,core_area_um2,44547.5
bme,die_area_um2,46427.5
bme,excepted_endpoints,2
bme,exceptions,4
bme,hold_slack_ns,-0.039816
bme,max_delays_ns,0.5
bme,period_ns,1
bme,power_mw,60.3061
bme,setup_slack_ns,-0.403884
bme,synth_cells,73980
bme,timed_endpoints,36071
bme,wire_length_um,1.13656e+06
