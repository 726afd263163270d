name,figure,value
brc,bench_cycles,3995
brc,bench_idle_end_ns,3764
brc,bench_idle_start_ns,3386.8
brc,bench_latency_cycles,15
brc,bench_load_end_ns,3244.4
brc,bench_load_start_ns,1333.9
brc,bench_samples_per_cycle,8
brc,cell_area_um2,1325.86
brc,core_area_um2,35507.5
brc,die_area_um2,36668.7
brc,excepted_endpoints,3248
brc,exceptions,13
brc,hold_slack_ns,0.008849
brc,max_delays_ns,14.943
brc,period_ns,0.943
brc,power_mw,70.5778
brc,setup_slack_ns,0.13377
brc,synth_cells,5762
brc,timed_endpoints,9228
brc,wire_length_um,101215
brc_b,bench_cycles,3995
brc_b,bench_idle_end_ns,3764
brc_b,bench_idle_start_ns,3386.8
brc_b,bench_latency_cycles,15
brc_b,bench_load_end_ns,3244.4
brc_b,bench_load_start_ns,1333.9
brc_b,bench_samples_per_cycle,8
brc_b,cell_area_um2,1331.74
brc_b,core_area_um2,35507.5
brc_b,die_area_um2,36668.7
brc_b,eco_cells,89
brc_b,excepted_endpoints,3284
brc_b,exceptions,13
brc_b,hold_slack_ns,0.007403
brc_b,max_delays_ns,14.943
brc_b,period_ns,0.943
brc_b,power_mw,70.586
brc_b,setup_slack_ns,0.040004
brc_b,synth_cells,5887
brc_b,timed_endpoints,9240
brc_b,wire_length_um,102822
brc_fe,bench_cycles,3995
brc_fe,bench_idle_end_ns,3764
brc_fe,bench_idle_start_ns,3386.8
brc_fe,bench_latency_cycles,15
brc_fe,bench_load_end_ns,3244.4
brc_fe,bench_load_start_ns,1333.9
brc_fe,bench_samples_per_cycle,8
brc_fe,cell_area_um2,1489.19
brc_fe,core_area_um2,3557.99
brc_fe,die_area_um2,3865.8
brc_fe,excepted_endpoints,0
brc_fe,exceptions,1
brc_fe,hold_slack_ns,0.006034
brc_fe,period_ns,0.943
brc_fe,power_mw,11.6366
brc_fe,setup_slack_ns,0.035277
brc_fe,synth_cells,8357
brc_fe,timed_endpoints,10445
brc_fe,wire_length_um,69004.7
brc_slice,bench_cycles,3995
brc_slice,bench_idle_end_ns,3764
brc_slice,bench_idle_start_ns,3386.8
brc_slice,bench_latency_cycles,15
brc_slice,bench_load_end_ns,3244.4
brc_slice,bench_load_start_ns,1333.9
brc_slice,bench_samples_per_cycle,8
brc_slice,cell_area_um2,1422.4
brc_slice,core_area_um2,4650.09
brc_slice,die_area_um2,5008.07
brc_slice,excepted_endpoints,0
brc_slice,exceptions,1
brc_slice,hold_slack_ns,0.007786
brc_slice,period_ns,0.943
brc_slice,power_mw,14.1639
brc_slice,setup_slack_ns,0.028241
brc_slice,synth_cells,7760
brc_slice,timed_endpoints,9033
brc_slice,wire_length_um,48934.5
