name,figure,value
cce_slice,bench_cycles,6000
cce_slice,bench_events_per_cycle,1
cce_slice,bench_traffic_end_ns,17067
cce_slice,bench_traffic_start_ns,9567
cce_slice,cell_area_um2,7501.15
cce_slice,core_area_um2,16404.6
cce_slice,die_area_um2,16968.8
cce_slice,excepted_endpoints,0
cce_slice,exceptions,2
cce_slice,hold_slack_ns,0.011764
cce_slice,period_ns,1.25
cce_slice,power_mw,37.1107
cce_slice,setup_slack_ns,0.070033
cce_slice,synth_cells,43692
cce_slice,timed_endpoints,37960
cce_slice,wire_length_um,347694
cce_slice_512,bench_cycles,6000
cce_slice_512,bench_events_per_cycle,1
cce_slice_512,bench_traffic_end_ns,17067
cce_slice_512,bench_traffic_start_ns,9567
cce_slice_512,cell_area_um2,11838.1
cce_slice_512,core_area_um2,26072.5
cce_slice_512,die_area_um2,26782.6
cce_slice_512,excepted_endpoints,0
cce_slice_512,exceptions,2
cce_slice_512,hold_slack_ns,0.01273
cce_slice_512,period_ns,1.25
cce_slice_512,power_mw,60.6597
cce_slice_512,setup_slack_ns,0.069415
cce_slice_512,synth_cells,72775
cce_slice_512,timed_endpoints,53964
cce_slice_512,wire_length_um,593565
cce_slice_512_eco,bench_cycles,6000
cce_slice_512_eco,bench_events_per_cycle,1
cce_slice_512_eco,bench_traffic_end_ns,17067
cce_slice_512_eco,bench_traffic_start_ns,9567
cce_slice_512_eco,cell_area_um2,11840.5
cce_slice_512_eco,core_area_um2,26072.5
cce_slice_512_eco,die_area_um2,26782.6
cce_slice_512_eco,excepted_endpoints,0
cce_slice_512_eco,exceptions,2
cce_slice_512_eco,hold_slack_ns,0.012729
cce_slice_512_eco,period_ns,1.25
cce_slice_512_eco,power_mw,66.3227
cce_slice_512_eco,setup_slack_ns,0.069292
cce_slice_512_eco,synth_cells,71847
cce_slice_512_eco,timed_endpoints,53962
cce_slice_512_eco,wire_length_um,593754
cce_slice_eco,bench_cycles,6000
cce_slice_eco,bench_events_per_cycle,1
cce_slice_eco,bench_traffic_end_ns,17067
cce_slice_eco,bench_traffic_start_ns,9567
cce_slice_eco,cell_area_um2,7528.92
cce_slice_eco,core_area_um2,16404.6
cce_slice_eco,die_area_um2,16968.8
cce_slice_eco,excepted_endpoints,0
cce_slice_eco,exceptions,2
cce_slice_eco,hold_slack_ns,0.013063
cce_slice_eco,period_ns,1.25
cce_slice_eco,power_mw,37.1646
cce_slice_eco,setup_slack_ns,0.033615
cce_slice_eco,synth_cells,43692
cce_slice_eco,timed_endpoints,37960
cce_slice_eco,wire_length_um,348528
cce_slice_eco2,bench_cycles,6000
cce_slice_eco2,bench_events_per_cycle,1
cce_slice_eco2,bench_traffic_end_ns,17067
cce_slice_eco2,bench_traffic_start_ns,9567
cce_slice_eco2,cell_area_um2,7536.05
cce_slice_eco2,core_area_um2,16404.6
cce_slice_eco2,die_area_um2,16968.8
cce_slice_eco2,excepted_endpoints,0
cce_slice_eco2,exceptions,2
cce_slice_eco2,hold_slack_ns,0.012944
cce_slice_eco2,period_ns,1.25
cce_slice_eco2,power_mw,37.1688
cce_slice_eco2,setup_slack_ns,0.035013
cce_slice_eco2,synth_cells,43609
cce_slice_eco2,timed_endpoints,37960
cce_slice_eco2,wire_length_um,349298
cce_slice_eco3,bench_cycles,6000
cce_slice_eco3,bench_events_per_cycle,1
cce_slice_eco3,bench_traffic_end_ns,17067
cce_slice_eco3,bench_traffic_start_ns,9567
cce_slice_eco3,cell_area_um2,7534.3
cce_slice_eco3,core_area_um2,16404.6
cce_slice_eco3,die_area_um2,16968.8
cce_slice_eco3,excepted_endpoints,0
cce_slice_eco3,exceptions,2
cce_slice_eco3,hold_slack_ns,0.012934
cce_slice_eco3,period_ns,1.25
cce_slice_eco3,power_mw,37.1675
cce_slice_eco3,setup_slack_ns,0.034994
cce_slice_eco3,synth_cells,43691
cce_slice_eco3,timed_endpoints,37960
cce_slice_eco3,wire_length_um,349237
cce_slice_eco4,bench_cycles,6000
cce_slice_eco4,bench_events_per_cycle,1
cce_slice_eco4,bench_traffic_end_ns,17067
cce_slice_eco4,bench_traffic_start_ns,9567
cce_slice_eco4,cell_area_um2,7538.73
cce_slice_eco4,core_area_um2,16404.6
cce_slice_eco4,die_area_um2,16968.8
cce_slice_eco4,excepted_endpoints,0
cce_slice_eco4,exceptions,2
cce_slice_eco4,hold_slack_ns,0.012938
cce_slice_eco4,period_ns,1.25
cce_slice_eco4,power_mw,40.5624
cce_slice_eco4,setup_slack_ns,0.029255
cce_slice_eco4,synth_cells,43337
cce_slice_eco4,timed_endpoints,37958
cce_slice_eco4,wire_length_um,349592
cce_top,bench_cycles,6000
cce_top,bench_events_per_cycle,1
cce_top,bench_traffic_end_ns,17067
cce_top,bench_traffic_start_ns,9567
cce_top,cell_area_um2,4147.56
cce_top,core_area_um2,169107
cce_top,die_area_um2,172770
cce_top,excepted_endpoints,336
cce_top,exceptions,14
cce_top,hold_slack_ns,0.017826
cce_top,max_delays_ns,11.25
cce_top,period_ns,1.25
cce_top,power_mw,302.282
cce_top,setup_slack_ns,0.088476
cce_top,synth_cells,16598
cce_top,timed_endpoints,23196
cce_top,wire_length_um,376611
cce_top_512,bench_cycles,6000
cce_top_512,bench_events_per_cycle,1
cce_top_512,bench_traffic_end_ns,17067
cce_top_512,bench_traffic_start_ns,9567
cce_top_512,cell_area_um2,4263.83
cce_top_512,core_area_um2,255541
cce_top_512,die_area_um2,260034
cce_top_512,excepted_endpoints,336
cce_top_512,exceptions,14
cce_top_512,hold_slack_ns,0.017242
cce_top_512,max_delays_ns,11.25
cce_top_512,period_ns,1.25
cce_top_512,power_mw,491.25
cce_top_512,setup_slack_ns,0.052686
cce_top_512,synth_cells,16590
cce_top_512,timed_endpoints,23196
cce_top_512,wire_length_um,367156
cce_top_512_eco,bench_cycles,6000
cce_top_512_eco,bench_events_per_cycle,1
cce_top_512_eco,bench_traffic_end_ns,17067
cce_top_512_eco,bench_traffic_start_ns,9567
cce_top_512_eco,cell_area_um2,4263.88
cce_top_512_eco,core_area_um2,255541
cce_top_512_eco,die_area_um2,260034
cce_top_512_eco,excepted_endpoints,336
cce_top_512_eco,exceptions,14
cce_top_512_eco,hold_slack_ns,0.017242
cce_top_512_eco,max_delays_ns,11.25
cce_top_512_eco,period_ns,1.25
cce_top_512_eco,power_mw,536.553
cce_top_512_eco,setup_slack_ns,0.052686
cce_top_512_eco,synth_cells,16661
cce_top_512_eco,timed_endpoints,23194
cce_top_512_eco,wire_length_um,366992
cce_top_eco,bench_cycles,6000
cce_top_eco,bench_events_per_cycle,1
cce_top_eco,bench_traffic_end_ns,17067
cce_top_eco,bench_traffic_start_ns,9567
cce_top_eco,cell_area_um2,4149.83
cce_top_eco,core_area_um2,169107
cce_top_eco,die_area_um2,172770
cce_top_eco,excepted_endpoints,336
cce_top_eco,exceptions,14
cce_top_eco,hold_slack_ns,0.01797
cce_top_eco,max_delays_ns,11.25
cce_top_eco,period_ns,1.25
cce_top_eco,power_mw,302.756
cce_top_eco,setup_slack_ns,0.060721
cce_top_eco,synth_cells,16598
cce_top_eco,timed_endpoints,23196
cce_top_eco,wire_length_um,376667
cce_top_eco2,bench_cycles,6000
cce_top_eco2,bench_events_per_cycle,1
cce_top_eco2,bench_traffic_end_ns,17067
cce_top_eco2,bench_traffic_start_ns,9567
cce_top_eco2,cell_area_um2,4149.83
cce_top_eco2,core_area_um2,169107
cce_top_eco2,die_area_um2,172770
cce_top_eco2,excepted_endpoints,336
cce_top_eco2,exceptions,14
cce_top_eco2,hold_slack_ns,0.01797
cce_top_eco2,max_delays_ns,11.25
cce_top_eco2,period_ns,1.25
cce_top_eco2,power_mw,302.79
cce_top_eco2,setup_slack_ns,0.060901
cce_top_eco2,synth_cells,16598
cce_top_eco2,timed_endpoints,23196
cce_top_eco2,wire_length_um,376667
cce_top_eco3,bench_cycles,6000
cce_top_eco3,bench_events_per_cycle,1
cce_top_eco3,bench_traffic_end_ns,17067
cce_top_eco3,bench_traffic_start_ns,9567
cce_top_eco3,cell_area_um2,4149.83
cce_top_eco3,core_area_um2,169107
cce_top_eco3,die_area_um2,172770
cce_top_eco3,excepted_endpoints,336
cce_top_eco3,exceptions,14
cce_top_eco3,hold_slack_ns,0.01797
cce_top_eco3,max_delays_ns,11.25
cce_top_eco3,period_ns,1.25
cce_top_eco3,power_mw,302.779
cce_top_eco3,setup_slack_ns,0.060871
cce_top_eco3,synth_cells,16598
cce_top_eco3,timed_endpoints,23196
cce_top_eco3,wire_length_um,376667
cce_top_eco4,bench_cycles,6000
cce_top_eco4,bench_events_per_cycle,1
cce_top_eco4,bench_traffic_end_ns,17067
cce_top_eco4,bench_traffic_start_ns,9567
cce_top_eco4,cell_area_um2,4149.89
cce_top_eco4,core_area_um2,169107
cce_top_eco4,die_area_um2,172770
cce_top_eco4,excepted_endpoints,336
cce_top_eco4,exceptions,14
cce_top_eco4,hold_slack_ns,0.01797
cce_top_eco4,max_delays_ns,11.25
cce_top_eco4,period_ns,1.25
cce_top_eco4,power_mw,329.939
cce_top_eco4,setup_slack_ns,0.060883
cce_top_eco4,synth_cells,16619
cce_top_eco4,timed_endpoints,23194
cce_top_eco4,wire_length_um,376673
