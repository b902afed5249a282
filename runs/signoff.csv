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
bme_rev1_1,bench_block_cycles,215
bme_rev1_1,bench_search_cycles,109
bme_rev1_1,cell_area_um2,10208.1
bme_rev1_1,core_area_um2,44547.5
bme_rev1_1,die_area_um2,46427.5
bme_rev1_1,excepted_endpoints,4
bme_rev1_1,exceptions,6
bme_rev1_1,hold_slack_ns,0.001263
bme_rev1_1,max_delays_ns,0.5
bme_rev1_1,period_ns,1
bme_rev1_1,power_mw,54.9059
bme_rev1_1,setup_slack_ns,0.011021
bme_rev1_1,synth_cells,69546
bme_rev1_1,timed_endpoints,41331
bme_rev1_1,wire_length_um,991041
bme_rev1_2,bench_block_cycles,215
bme_rev1_2,bench_search_cycles,109
bme_rev1_2,cell_area_um2,10208.1
bme_rev1_2,core_area_um2,44547.5
bme_rev1_2,die_area_um2,46427.5
bme_rev1_2,excepted_endpoints,4
bme_rev1_2,exceptions,6
bme_rev1_2,hold_slack_ns,0.001634
bme_rev1_2,max_delays_ns,0.5
bme_rev1_2,period_ns,1
bme_rev1_2,power_mw,54.9062
bme_rev1_2,setup_slack_ns,0.011024
bme_rev1_2,synth_cells,69546
bme_rev1_2,timed_endpoints,41331
bme_rev1_2,wire_length_um,991255
