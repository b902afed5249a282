name,figure,value
bme,bench_block_cycles,215
bme,bench_search_cycles,109
bme,cell_area_um2,10105.8
bme,core_area_um2,44547.5
bme,die_area_um2,46427.5
bme,excepted_endpoints,4
bme,exceptions,6
bme,hold_slack_ns,0.001807
bme,max_delays_ns,0.5
bme,period_ns,1
bme,power_mw,54.8881
bme,setup_slack_ns,0.010975
bme,synth_cells,69197
bme,timed_endpoints,41331
bme,wire_length_um,984433
