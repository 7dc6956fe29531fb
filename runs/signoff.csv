name,figure,value
chasm_frx,bench_cycles,8324
chasm_frx,bench_decision_latency_ns,26
chasm_frx,bench_throughput_gbyte_s,64
chasm_frx,cell_area_um2,11838.3
chasm_frx,core_area_um2,74533
chasm_frx,die_area_um2,74649.6
chasm_frx,excepted_endpoints,1654
chasm_frx,exceptions,11
chasm_frx,hold_slack_ns,0.004696
chasm_frx,max_delays_ns,1
chasm_frx,period_ns,1
chasm_frx,power_mw,112.141
chasm_frx,setup_slack_ns,0
chasm_frx,synth_cells,48200
chasm_frx,timed_endpoints,82293
chasm_frx,wire_length_um,1.11198e+06
frx_lane,bench_cycles,8324
frx_lane,bench_decision_latency_ns,26
frx_lane,bench_throughput_gbyte_s,64
frx_lane,cell_area_um2,2130.25
frx_lane,core_area_um2,3808.06
frx_lane,die_area_um2,4017.6
frx_lane,excepted_endpoints,132
frx_lane,exceptions,7
frx_lane,hold_slack_ns,0.006329
frx_lane,max_delays_ns,1
frx_lane,period_ns,1
frx_lane,power_mw,5.00909
frx_lane,setup_slack_ns,0.013553
frx_lane,synth_cells,10990
frx_lane,timed_endpoints,11880
frx_lane,wire_length_um,80232.3
