name,figure,value
brc,bench_cycles,3995
brc,bench_idle_end_ns,3764
brc,bench_idle_start_ns,3386.8
brc,bench_latency_cycles,15
brc,bench_load_end_ns,3244.4
brc,bench_load_start_ns,1333.9
brc,bench_samples_per_cycle,8
brc,cell_area_um2,1344.45
brc,core_area_um2,35507.5
brc,die_area_um2,36668.7
brc,excepted_endpoints,3306
brc,exceptions,13
brc,hold_slack_ns,0.008865
brc,max_delays_ns,14.943
brc,period_ns,0.943
brc,power_mw,70.7786
brc,setup_slack_ns,0.111308
brc,synth_cells,5801
brc,timed_endpoints,9331
brc,wire_length_um,101371
brc_b,bench_cycles,3995
brc_b,bench_idle_end_ns,3764
brc_b,bench_idle_start_ns,3386.8
brc_b,bench_latency_cycles,15
brc_b,bench_load_end_ns,3244.4
brc_b,bench_load_start_ns,1333.9
brc_b,bench_samples_per_cycle,8
brc_b,cell_area_um2,1354.53
brc_b,core_area_um2,35507.5
brc_b,die_area_um2,36668.7
brc_b,eco_cells,118
brc_b,excepted_endpoints,3342
brc_b,exceptions,13
brc_b,hold_slack_ns,0.007089
brc_b,max_delays_ns,14.943
brc_b,period_ns,0.943
brc_b,power_mw,70.7951
brc_b,setup_slack_ns,0.070175
brc_b,synth_cells,5975
brc_b,timed_endpoints,9343
brc_b,wire_length_um,103197
brc_b_fast,bench_cycles,3995
brc_b_fast,bench_idle_end_ns,3764
brc_b_fast,bench_idle_start_ns,3386.8
brc_b_fast,bench_latency_cycles,15
brc_b_fast,bench_load_end_ns,3244.4
brc_b_fast,bench_load_start_ns,1333.9
brc_b_fast,bench_samples_per_cycle,8
brc_b_fast,cell_area_um2,1354.53
brc_b_fast,core_area_um2,35507.5
brc_b_fast,die_area_um2,36668.7
brc_b_fast,eco_cells,118
brc_b_fast,excepted_endpoints,3342
brc_b_fast,exceptions,13
brc_b_fast,hold_slack_ns,0.007089
brc_b_fast,max_delays_ns,14.889
brc_b_fast,period_ns,0.889
brc_b_fast,power_mw,73.1009
brc_b_fast,setup_slack_ns,0.016175
brc_b_fast,synth_cells,5975
brc_b_fast,timed_endpoints,9343
brc_b_fast,wire_length_um,103197
brc_c,bench_cycles,3995
brc_c,bench_idle_end_ns,3764
brc_c,bench_idle_start_ns,3386.8
brc_c,bench_latency_cycles,15
brc_c,bench_load_end_ns,3244.4
brc_c,bench_load_start_ns,1333.9
brc_c,bench_samples_per_cycle,8
brc_c,cell_area_um2,1354.53
brc_c,core_area_um2,35507.5
brc_c,die_area_um2,36668.7
brc_c,eco_cells,0
brc_c,excepted_endpoints,3342
brc_c,exceptions,13
brc_c,hold_slack_ns,0.006195
brc_c,max_delays_ns,14.943
brc_c,period_ns,0.943
brc_c,power_mw,70.7952
brc_c,setup_slack_ns,0.070175
brc_c,synth_cells,5970
brc_c,timed_endpoints,9345
brc_c,wire_length_um,103206
brc_c_fast,bench_cycles,3995
brc_c_fast,bench_idle_end_ns,3764
brc_c_fast,bench_idle_start_ns,3386.8
brc_c_fast,bench_latency_cycles,15
brc_c_fast,bench_load_end_ns,3244.4
brc_c_fast,bench_load_start_ns,1333.9
brc_c_fast,bench_samples_per_cycle,8
brc_c_fast,cell_area_um2,1354.53
brc_c_fast,core_area_um2,35507.5
brc_c_fast,die_area_um2,36668.7
brc_c_fast,eco_cells,0
brc_c_fast,excepted_endpoints,3342
brc_c_fast,exceptions,13
brc_c_fast,hold_slack_ns,0.006195
brc_c_fast,max_delays_ns,14.889
brc_c_fast,period_ns,0.889
brc_c_fast,power_mw,73.1009
brc_c_fast,setup_slack_ns,0.016175
brc_c_fast,synth_cells,5970
brc_c_fast,timed_endpoints,9345
brc_c_fast,wire_length_um,103206
brc_fast,bench_cycles,3995
brc_fast,bench_idle_end_ns,3764
brc_fast,bench_idle_start_ns,3386.8
brc_fast,bench_latency_cycles,15
brc_fast,bench_load_end_ns,3244.4
brc_fast,bench_load_start_ns,1333.9
brc_fast,bench_samples_per_cycle,8
brc_fast,cell_area_um2,1344.45
brc_fast,core_area_um2,35507.5
brc_fast,die_area_um2,36668.7
brc_fast,excepted_endpoints,3306
brc_fast,exceptions,13
brc_fast,hold_slack_ns,0.008865
brc_fast,max_delays_ns,14.889
brc_fast,period_ns,0.889
brc_fast,power_mw,73.0837
brc_fast,setup_slack_ns,0.057308
brc_fast,synth_cells,5801
brc_fast,timed_endpoints,9331
brc_fast,wire_length_um,101371
brc_fe,bench_cycles,3995
brc_fe,bench_idle_end_ns,3764
brc_fe,bench_idle_start_ns,3386.8
brc_fe,bench_latency_cycles,15
brc_fe,bench_load_end_ns,3244.4
brc_fe,bench_load_start_ns,1333.9
brc_fe,bench_samples_per_cycle,8
brc_fe,cell_area_um2,1467.68
brc_fe,core_area_um2,3557.99
brc_fe,die_area_um2,3865.8
brc_fe,excepted_endpoints,0
brc_fe,exceptions,1
brc_fe,hold_slack_ns,0.005451
brc_fe,period_ns,0.943
brc_fe,power_mw,11.6978
brc_fe,setup_slack_ns,0.031617
brc_fe,synth_cells,8253
brc_fe,timed_endpoints,10445
brc_fe,wire_length_um,70830
brc_fe_fast,bench_cycles,3995
brc_fe_fast,bench_idle_end_ns,3764
brc_fe_fast,bench_idle_start_ns,3386.8
brc_fe_fast,bench_latency_cycles,15
brc_fe_fast,bench_load_end_ns,3244.4
brc_fe_fast,bench_load_start_ns,1333.9
brc_fe_fast,bench_samples_per_cycle,8
brc_fe_fast,cell_area_um2,1467.68
brc_fe_fast,core_area_um2,3557.99
brc_fe_fast,die_area_um2,3865.8
brc_fe_fast,excepted_endpoints,0
brc_fe_fast,exceptions,1
brc_fe_fast,hold_slack_ns,0.005451
brc_fe_fast,period_ns,0.889
brc_fe_fast,power_mw,12.1625
brc_fe_fast,setup_slack_ns,0.020617
brc_fe_fast,synth_cells,8253
brc_fe_fast,timed_endpoints,10445
brc_fe_fast,wire_length_um,70830
brc_fe_long,bench_cycles,4058
brc_fe_long,bench_idle_end_ns,3823.4
brc_fe_long,bench_idle_start_ns,3446.8
brc_fe_long,bench_latency_cycles,15
brc_fe_long,bench_load_end_ns,3244.4
brc_fe_long,bench_load_start_ns,1333.9
brc_fe_long,bench_samples_per_cycle,8
brc_fe_long,cell_area_um2,1572.12
brc_fe_long,core_area_um2,3865.22
brc_fe_long,die_area_um2,4190.51
brc_fe_long,excepted_endpoints,0
brc_fe_long,exceptions,1
brc_fe_long,hold_slack_ns,0.007706
brc_fe_long,period_ns,0.943
brc_fe_long,power_mw,12.2766
brc_fe_long,setup_slack_ns,0.030886
brc_fe_long,synth_cells,8703
brc_fe_long,timed_endpoints,11123
brc_fe_long,wire_length_um,75334.2
brc_fe_long_fast,bench_cycles,4058
brc_fe_long_fast,bench_idle_end_ns,3823.4
brc_fe_long_fast,bench_idle_start_ns,3446.8
brc_fe_long_fast,bench_latency_cycles,15
brc_fe_long_fast,bench_load_end_ns,3244.4
brc_fe_long_fast,bench_load_start_ns,1333.9
brc_fe_long_fast,bench_samples_per_cycle,8
brc_fe_long_fast,cell_area_um2,1572.12
brc_fe_long_fast,core_area_um2,3865.22
brc_fe_long_fast,die_area_um2,4190.51
brc_fe_long_fast,excepted_endpoints,0
brc_fe_long_fast,exceptions,1
brc_fe_long_fast,hold_slack_ns,0.007706
brc_fe_long_fast,period_ns,0.889
brc_fe_long_fast,power_mw,12.7565
brc_fe_long_fast,setup_slack_ns,0.019122
brc_fe_long_fast,synth_cells,8703
brc_fe_long_fast,timed_endpoints,11123
brc_fe_long_fast,wire_length_um,75334.2
brc_long,bench_cycles,4058
brc_long,bench_idle_end_ns,3823.4
brc_long,bench_idle_start_ns,3446.8
brc_long,bench_latency_cycles,15
brc_long,bench_load_end_ns,3244.4
brc_long,bench_load_start_ns,1333.9
brc_long,bench_samples_per_cycle,8
brc_long,cell_area_um2,1478.85
brc_long,core_area_um2,34278.2
brc_long,die_area_um2,35429.4
brc_long,excepted_endpoints,3614
brc_long,exceptions,13
brc_long,hold_slack_ns,0.007685
brc_long,max_delays_ns,14.943
brc_long,period_ns,0.943
brc_long,power_mw,71.679
brc_long,setup_slack_ns,0.142024
brc_long,synth_cells,6718
brc_long,timed_endpoints,10013
brc_long,wire_length_um,102587
brc_long_fast,bench_cycles,4058
brc_long_fast,bench_idle_end_ns,3823.4
brc_long_fast,bench_idle_start_ns,3446.8
brc_long_fast,bench_latency_cycles,15
brc_long_fast,bench_load_end_ns,3244.4
brc_long_fast,bench_load_start_ns,1333.9
brc_long_fast,bench_samples_per_cycle,8
brc_long_fast,cell_area_um2,1478.85
brc_long_fast,core_area_um2,34278.2
brc_long_fast,die_area_um2,35429.4
brc_long_fast,excepted_endpoints,3614
brc_long_fast,exceptions,13
brc_long_fast,hold_slack_ns,0.007685
brc_long_fast,max_delays_ns,14.889
brc_long_fast,period_ns,0.889
brc_long_fast,power_mw,74.0138
brc_long_fast,setup_slack_ns,0.088024
brc_long_fast,synth_cells,6718
brc_long_fast,timed_endpoints,10013
brc_long_fast,wire_length_um,102587
brc_slice,bench_cycles,3995
brc_slice,bench_idle_end_ns,3764
brc_slice,bench_idle_start_ns,3386.8
brc_slice,bench_latency_cycles,15
brc_slice,bench_load_end_ns,3244.4
brc_slice,bench_load_start_ns,1333.9
brc_slice,bench_samples_per_cycle,8
brc_slice,cell_area_um2,1418.3
brc_slice,core_area_um2,4650.09
brc_slice,die_area_um2,5008.07
brc_slice,excepted_endpoints,0
brc_slice,exceptions,1
brc_slice,hold_slack_ns,0.00604
brc_slice,period_ns,0.943
brc_slice,power_mw,14.2045
brc_slice,setup_slack_ns,0.024434
brc_slice,synth_cells,7770
brc_slice,timed_endpoints,9033
brc_slice,wire_length_um,49282.4
brc_slice_fast,bench_cycles,3995
brc_slice_fast,bench_idle_end_ns,3764
brc_slice_fast,bench_idle_start_ns,3386.8
brc_slice_fast,bench_latency_cycles,15
brc_slice_fast,bench_load_end_ns,3244.4
brc_slice_fast,bench_load_start_ns,1333.9
brc_slice_fast,bench_samples_per_cycle,8
brc_slice_fast,cell_area_um2,1418.3
brc_slice_fast,core_area_um2,4650.09
brc_slice_fast,die_area_um2,5008.07
brc_slice_fast,excepted_endpoints,0
brc_slice_fast,exceptions,1
brc_slice_fast,hold_slack_ns,0.00604
brc_slice_fast,period_ns,0.889
brc_slice_fast,power_mw,14.6409
brc_slice_fast,setup_slack_ns,0.013434
brc_slice_fast,synth_cells,7770
brc_slice_fast,timed_endpoints,9033
brc_slice_fast,wire_length_um,49282.4
