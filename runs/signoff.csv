name,figure,value
fcrx,bench_frame_interval_cycles,2
fcrx,bench_steer_latency_cycles,8
fcrx,bench_workload_frames,1379
fcrx,bench_workload_words_per_cycle,1.669
fcrx,cell_area_um2,1.38726e+06
fcrx,core_area_um2,4.84967e+06
fcrx,die_area_um2,4.94838e+06
fcrx,excepted_endpoints,3262
fcrx,exceptions,14
fcrx,hold_slack_ns,0.100481
fcrx,max_delays_ns,8
fcrx,period_ns,8.695
fcrx,power_mw,84.5751
fcrx,setup_slack_ns,0.81839
fcrx,synth_cells,62092
fcrx,timed_endpoints,75550
fcrx,wire_length_um,6.21261e+06
fcrx_133,bench_alloc_frame_interval_cycles,2
fcrx_133,bench_alloc_line_sof_drops,0
fcrx_133,bench_alloc_sof_drops,74
fcrx_133,bench_frame_interval_cycles,2
fcrx_133,bench_reset_window_unread_ns,22.149
fcrx_133,bench_steer_latency_cycles,8
fcrx_133,bench_workload_frames,1252
fcrx_133,bench_workload_words_per_cycle,1.435
fcrx_133,cell_area_um2,1.62282e+06
fcrx_133,core_area_um2,4.84967e+06
fcrx_133,die_area_um2,4.94838e+06
fcrx_133,excepted_endpoints,3276
fcrx_133,exceptions,14
fcrx_133,hold_slack_ns,0.081725
fcrx_133,max_delays_ns,7
fcrx_133,period_ns,7.5
fcrx_133,power_mw,103.911
fcrx_133,setup_slack_ns,0.118611
fcrx_133,synth_cells,71360
fcrx_133,timed_endpoints,79913
fcrx_133,wire_length_um,7.50872e+06
fcrx_eco,bench_frame_interval_cycles,2
fcrx_eco,bench_steer_latency_cycles,8
fcrx_eco,bench_workload_frames,1379
fcrx_eco,bench_workload_words_per_cycle,1.669
fcrx_eco,cell_area_um2,1.43234e+06
fcrx_eco,core_area_um2,4.84967e+06
fcrx_eco,die_area_um2,4.94838e+06
fcrx_eco,excepted_endpoints,3262
fcrx_eco,exceptions,14
fcrx_eco,hold_slack_ns,0.063588
fcrx_eco,max_delays_ns,8
fcrx_eco,period_ns,8.695
fcrx_eco,power_mw,87.0038
fcrx_eco,setup_slack_ns,0.432572
fcrx_eco,synth_cells,62092
fcrx_eco,timed_endpoints,75550
fcrx_eco,wire_length_um,6.22619e+06
fcrx_eco_retire,bench_frame_interval_cycles,2
fcrx_eco_retire,bench_steer_latency_cycles,8
fcrx_eco_retire,bench_workload_frames,1379
fcrx_eco_retire,bench_workload_words_per_cycle,1.669
fcrx_eco_retire,cell_area_um2,1.43826e+06
fcrx_eco_retire,core_area_um2,4.84967e+06
fcrx_eco_retire,die_area_um2,4.94838e+06
fcrx_eco_retire,excepted_endpoints,3262
fcrx_eco_retire,exceptions,14
fcrx_eco_retire,hold_slack_ns,0.063998
fcrx_eco_retire,max_delays_ns,8
fcrx_eco_retire,period_ns,8.695
fcrx_eco_retire,power_mw,87.0556
fcrx_eco_retire,setup_slack_ns,0.239876
fcrx_eco_retire,synth_cells,62960
fcrx_eco_retire,timed_endpoints,75556
fcrx_eco_retire,wire_length_um,6.33576e+06
fcrx_eco_spare,bench_alloc_frame_interval_cycles,2
fcrx_eco_spare,bench_alloc_line_sof_drops,0
fcrx_eco_spare,bench_alloc_sof_drops,285
fcrx_eco_spare,bench_frame_interval_cycles,2
fcrx_eco_spare,bench_steer_latency_cycles,8
fcrx_eco_spare,bench_workload_frames,1379
fcrx_eco_spare,bench_workload_words_per_cycle,1.669
fcrx_eco_spare,cell_area_um2,1.4755e+06
fcrx_eco_spare,core_area_um2,4.84967e+06
fcrx_eco_spare,die_area_um2,4.94838e+06
fcrx_eco_spare,excepted_endpoints,3262
fcrx_eco_spare,exceptions,14
fcrx_eco_spare,hold_slack_ns,0.064482
fcrx_eco_spare,max_delays_ns,8
fcrx_eco_spare,period_ns,8.695
fcrx_eco_spare,power_mw,87.0751
fcrx_eco_spare,setup_slack_ns,0.218546
fcrx_eco_spare,synth_cells,62960
fcrx_eco_spare,timed_endpoints,75556
fcrx_eco_spare,wire_length_um,6.3672e+06
fcrx_fix,bench_alloc_frame_interval_cycles,2
fcrx_fix,bench_alloc_line_sof_drops,0
fcrx_fix,bench_alloc_sof_drops,285
fcrx_fix,bench_frame_interval_cycles,2
fcrx_fix,bench_steer_latency_cycles,8
fcrx_fix,bench_workload_frames,1379
fcrx_fix,bench_workload_words_per_cycle,1.669
fcrx_fix,cell_area_um2,1.59728e+06
fcrx_fix,core_area_um2,4.84967e+06
fcrx_fix,die_area_um2,4.94838e+06
fcrx_fix,excepted_endpoints,3276
fcrx_fix,exceptions,14
fcrx_fix,hold_slack_ns,0.076033
fcrx_fix,max_delays_ns,8
fcrx_fix,period_ns,8.695
fcrx_fix,power_mw,94.007
fcrx_fix,setup_slack_ns,0.346875
fcrx_fix,synth_cells,70851
fcrx_fix,timed_endpoints,79913
fcrx_fix,wire_length_um,7.14581e+06
fcrx_lp,bench_alloc_frame_interval_cycles,2
fcrx_lp,bench_alloc_line_sof_drops,0
fcrx_lp,bench_alloc_sof_drops,285
fcrx_lp,bench_frame_interval_cycles,2
fcrx_lp,bench_steer_latency_cycles,8
fcrx_lp,bench_workload_frames,1379
fcrx_lp,bench_workload_words_per_cycle,1.669
fcrx_lp,cell_area_um2,1.62421e+06
fcrx_lp,core_area_um2,4.84967e+06
fcrx_lp,die_area_um2,4.94838e+06
fcrx_lp,excepted_endpoints,3276
fcrx_lp,exceptions,14
fcrx_lp,hold_slack_ns,0.061328
fcrx_lp,max_delays_ns,8
fcrx_lp,period_ns,8.695
fcrx_lp,power_mw,80.5739
fcrx_lp,setup_slack_ns,0.104055
fcrx_lp,synth_cells,69492
fcrx_lp,timed_endpoints,80093
fcrx_lp,wire_length_um,7.24945e+06
