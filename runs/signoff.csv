name,figure,value
qlb_engine,bench_engine_decryptions,400
qlb_engine,cell_area_um2,821.321
qlb_engine,core_area_um2,1254.81
qlb_engine,die_area_um2,1412.51
qlb_engine,excepted_endpoints,0
qlb_engine,exceptions,2
qlb_engine,hold_slack_ns,0.013142
qlb_engine,period_ns,0.7407
qlb_engine,power_mw,4.04052
qlb_engine,setup_slack_ns,0.031797
qlb_engine,synth_cells,6413
qlb_engine,timed_endpoints,1700
qlb_engine,wire_length_um,31079.1
qlb_engine_1500,bench_engine_decryptions,400
qlb_engine_1500,cell_area_um2,866.285
qlb_engine_1500,core_area_um2,1258.66
qlb_engine_1500,die_area_um2,1416.59
qlb_engine_1500,excepted_endpoints,0
qlb_engine_1500,exceptions,2
qlb_engine_1500,hold_slack_ns,0.014704
qlb_engine_1500,period_ns,0.6666
qlb_engine_1500,power_mw,4.84445
qlb_engine_1500,setup_slack_ns,0.027009
qlb_engine_1500,synth_cells,6426
qlb_engine_1500,timed_endpoints,1700
qlb_engine_1500,wire_length_um,30984.4
qlb_slice,bench_bist_cycles,10534
qlb_slice,bench_cycles,9241
qlb_slice,bench_decision_latency_cycles,31
qlb_slice,bench_lookup_interval_cycles,3.999
qlb_slice,bench_workload_end_ns,6835.4
qlb_slice,bench_workload_start_ns,893.2
qlb_slice,cell_area_um2,8117.28
qlb_slice,core_area_um2,56784.7
qlb_slice,die_area_um2,58862.3
qlb_slice,excepted_endpoints,14736
qlb_slice,exceptions,19
qlb_slice,hold_slack_ns,0.013969
qlb_slice,max_delays_ns,10.7407
qlb_slice,period_ns,0.7407
qlb_slice,power_mw,176.537
qlb_slice,setup_slack_ns,0.028148
qlb_slice,synth_cells,48338
qlb_slice,timed_endpoints,92119
qlb_slice,wire_length_um,603630
qlb_slice_1500,bench_bist_cycles,10537
qlb_slice_1500,bench_cycles,9241
qlb_slice_1500,bench_decision_latency_cycles,31
qlb_slice_1500,bench_lookup_interval_cycles,3.999
qlb_slice_1500,bench_workload_end_ns,6151.8
qlb_slice_1500,bench_workload_start_ns,803.9
qlb_slice_1500,cell_area_um2,8462.36
qlb_slice_1500,core_area_um2,56784.7
qlb_slice_1500,die_area_um2,58862.3
qlb_slice_1500,excepted_endpoints,15018
qlb_slice_1500,exceptions,19
qlb_slice_1500,hold_slack_ns,0.014541
qlb_slice_1500,max_delays_ns,10.6666
qlb_slice_1500,period_ns,0.6666
qlb_slice_1500,power_mw,199.035
qlb_slice_1500,setup_slack_ns,0.025272
qlb_slice_1500,synth_cells,49290
qlb_slice_1500,timed_endpoints,93878
qlb_slice_1500,wire_length_um,623340
qlb_slice_eco1,bench_bist_cycles,10534
qlb_slice_eco1,bench_cycles,9241
qlb_slice_eco1,bench_decision_latency_cycles,31
qlb_slice_eco1,bench_lookup_interval_cycles,3.999
qlb_slice_eco1,bench_workload_end_ns,6835.4
qlb_slice_eco1,bench_workload_start_ns,893.2
qlb_slice_eco1,cell_area_um2,8118.55
qlb_slice_eco1,core_area_um2,56784.7
qlb_slice_eco1,die_area_um2,58862.3
qlb_slice_eco1,excepted_endpoints,14736
qlb_slice_eco1,exceptions,19
qlb_slice_eco1,hold_slack_ns,0.013969
qlb_slice_eco1,max_delays_ns,10.7407
qlb_slice_eco1,period_ns,0.7407
qlb_slice_eco1,power_mw,176.547
qlb_slice_eco1,setup_slack_ns,0.026671
qlb_slice_eco1,synth_cells,48366
qlb_slice_eco1,timed_endpoints,92139
qlb_slice_eco1,wire_length_um,604015
qlb_slice_lp,bench_bist_cycles,10534
qlb_slice_lp,bench_bist_march_end_ns,8627.3
qlb_slice_lp,bench_bist_march_start_ns,1151.8
qlb_slice_lp,bench_cycles,9241
qlb_slice_lp,bench_decision_latency_cycles,31
qlb_slice_lp,bench_lookup_interval_cycles,3.999
qlb_slice_lp,bench_workload_end_ns,6835.4
qlb_slice_lp,bench_workload_start_ns,893.2
qlb_slice_lp,cell_area_um2,8355.03
qlb_slice_lp,core_area_um2,56784.7
qlb_slice_lp,die_area_um2,58862.3
qlb_slice_lp,excepted_endpoints,14726
qlb_slice_lp,exceptions,19
qlb_slice_lp,hold_slack_ns,0.013806
qlb_slice_lp,max_delays_ns,10.7407
qlb_slice_lp,period_ns,0.7407
qlb_slice_lp,power_mw,98.8713
qlb_slice_lp,setup_slack_ns,0.032165
qlb_slice_lp,synth_cells,49287
qlb_slice_lp,timed_endpoints,93344
qlb_slice_lp,wire_length_um,607690
qlb_slice_lp_bist,bench_bist_cycles,10534
qlb_slice_lp_bist,bench_bist_march_end_ns,41007.5
qlb_slice_lp_bist,bench_bist_march_start_ns,33532
qlb_slice_lp_bist,bench_cycles,99115
qlb_slice_lp_bist,bench_decision_latency_cycles,31
qlb_slice_lp_bist,bench_lookup_interval_cycles,3.999
qlb_slice_lp_bist,bench_workload_end_ns,6835.4
qlb_slice_lp_bist,bench_workload_start_ns,893.2
qlb_slice_lp_bist,cell_area_um2,8355.03
qlb_slice_lp_bist,core_area_um2,56784.7
qlb_slice_lp_bist,die_area_um2,58862.3
qlb_slice_lp_bist,excepted_endpoints,14726
qlb_slice_lp_bist,exceptions,19
qlb_slice_lp_bist,hold_slack_ns,0.013806
qlb_slice_lp_bist,max_delays_ns,10.7407
qlb_slice_lp_bist,period_ns,0.7407
qlb_slice_lp_bist,power_mw,175.821
qlb_slice_lp_bist,setup_slack_ns,0.032165
qlb_slice_lp_bist,synth_cells,49287
qlb_slice_lp_bist,timed_endpoints,92254
qlb_slice_lp_bist,wire_length_um,607690
