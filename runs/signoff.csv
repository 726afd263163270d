name,figure,value
brc,bench_cycles,3995
brc,bench_idle_end_ns,3764
brc,bench_idle_start_ns,3386.8
brc,bench_latency_cycles,15
brc,bench_load_end_ns,3244.4
brc,bench_load_start_ns,1333.9
brc,bench_samples_per_cycle,8
brc,cell_area_um2,1333.06
brc,core_area_um2,35507.5
brc,die_area_um2,36668.7
brc,excepted_endpoints,432
brc,exceptions,14
brc,hold_slack_ns,0.013678
brc,max_delays_ns,14.943
brc,period_ns,0.943
brc,power_mw,71.1401
brc,setup_slack_ns,0.147777
brc,synth_cells,5762
brc,timed_endpoints,7820
brc,wire_length_um,100357
brc_fe,bench_cycles,3995
brc_fe,bench_idle_end_ns,3764
brc_fe,bench_idle_start_ns,3386.8
brc_fe,bench_latency_cycles,15
brc_fe,bench_load_end_ns,3244.4
brc_fe,bench_load_start_ns,1333.9
brc_fe,bench_samples_per_cycle,8
brc_fe,cell_area_um2,1574.2
brc_fe,core_area_um2,3557.99
brc_fe,die_area_um2,3865.8
brc_fe,excepted_endpoints,0
brc_fe,exceptions,2
brc_fe,hold_slack_ns,0.012264
brc_fe,period_ns,0.943
brc_fe,power_mw,11.6698
brc_fe,setup_slack_ns,0.010273
brc_fe,synth_cells,8388
brc_fe,timed_endpoints,8598
brc_fe,wire_length_um,70920.7
brc_slice,bench_cycles,3995
brc_slice,bench_idle_end_ns,3764
brc_slice,bench_idle_start_ns,3386.8
brc_slice,bench_latency_cycles,15
brc_slice,bench_load_end_ns,3244.4
brc_slice,bench_load_start_ns,1333.9
brc_slice,bench_samples_per_cycle,8
brc_slice,cell_area_um2,1507.09
brc_slice,core_area_um2,4650.09
brc_slice,die_area_um2,5008.07
brc_slice,excepted_endpoints,0
brc_slice,exceptions,2
brc_slice,hold_slack_ns,0.007837
brc_slice,period_ns,0.943
brc_slice,power_mw,14.2794
brc_slice,setup_slack_ns,0.016712
brc_slice,synth_cells,7760
brc_slice,timed_endpoints,7362
brc_slice,wire_length_um,51724.5
