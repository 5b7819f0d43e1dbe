name,figure,value
cce_top,bench_cycles,6000
cce_top,bench_events_per_cycle,1
cce_top,bench_traffic_end_ns,17067
cce_top,bench_traffic_start_ns,9567
cce_top,cell_area_um2,4095.89
cce_top,core_area_um2,169107
cce_top,die_area_um2,172770
cce_top,excepted_endpoints,336
cce_top,exceptions,14
cce_top,hold_slack_ns,0.012431
cce_top,max_delays_ns,11.25
cce_top,period_ns,1.25
cce_top,power_mw,5.86214
cce_top,setup_slack_ns,0.073731
cce_top,synth_cells,16608
cce_top,timed_endpoints,23196
cce_top,wire_length_um,364090
