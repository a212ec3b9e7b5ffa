name,figure,value
ulysses_dir,bench_cycles,12132
ulysses_dir,bench_gone_latency_max,8
ulysses_dir,bench_gone_latency_spread,0
ulysses_dir,bench_lines_per_kcycle,500
ulysses_dir,bench_req_per_kcycle,1000
ulysses_dir,cell_area_um2,4220.9
ulysses_dir,core_area_um2,31081.5
ulysses_dir,die_area_um2,36985.4
ulysses_dir,excepted_endpoints,788
ulysses_dir,exceptions,16
ulysses_dir,hold_slack_ns,-5.3e-05
ulysses_dir,max_delays_ns,13.333
ulysses_dir,period_ns,1.111
ulysses_dir,power_mw,115.195
ulysses_dir,setup_slack_ns,0.022323
ulysses_dir,synth_cells,14900
ulysses_dir,timed_endpoints,31818
ulysses_dir,wire_length_um,266353
ulysses_dir-budget_eco,bench_cycles,12132
ulysses_dir-budget_eco,bench_gone_latency_max,8
ulysses_dir-budget_eco,bench_gone_latency_spread,0
ulysses_dir-budget_eco,bench_lines_per_kcycle,500
ulysses_dir-budget_eco,bench_req_per_kcycle,1000
ulysses_dir-budget_eco,cell_area_um2,4225.65
ulysses_dir-budget_eco,core_area_um2,31081.5
ulysses_dir-budget_eco,die_area_um2,36985.4
ulysses_dir-budget_eco,excepted_endpoints,788
ulysses_dir-budget_eco,exceptions,16
ulysses_dir-budget_eco,hold_slack_ns,0.003177
ulysses_dir-budget_eco,max_delays_ns,13.333
ulysses_dir-budget_eco,period_ns,1.111
ulysses_dir-budget_eco,power_mw,114.969
ulysses_dir-budget_eco,setup_slack_ns,0.012708
ulysses_dir-budget_eco,synth_cells,14900
ulysses_dir-budget_eco,timed_endpoints,31818
ulysses_dir-budget_eco,wire_length_um,266385
ulysses_dir-release_1_2,bench_cycles,12132
ulysses_dir-release_1_2,bench_gone_latency_max,8
ulysses_dir-release_1_2,bench_gone_latency_spread,0
ulysses_dir-release_1_2,bench_lines_per_kcycle,500
ulysses_dir-release_1_2,bench_req_per_kcycle,1000
ulysses_dir-release_1_2,cell_area_um2,4225.65
ulysses_dir-release_1_2,core_area_um2,31081.5
ulysses_dir-release_1_2,die_area_um2,36985.4
ulysses_dir-release_1_2,excepted_endpoints,788
ulysses_dir-release_1_2,exceptions,16
ulysses_dir-release_1_2,hold_slack_ns,0.003177
ulysses_dir-release_1_2,max_delays_ns,13.333
ulysses_dir-release_1_2,period_ns,1.111
ulysses_dir-release_1_2,power_mw,115.156
ulysses_dir-release_1_2,setup_slack_ns,0.012708
ulysses_dir-release_1_2,synth_cells,14900
ulysses_dir-release_1_2,timed_endpoints,31818
ulysses_dir-release_1_2,wire_length_um,266385
ulysses_dir_1100,bench_cycles,12183
ulysses_dir_1100,bench_gone_latency_max,8
ulysses_dir_1100,bench_gone_latency_spread,0
ulysses_dir_1100,bench_lines_per_kcycle,500
ulysses_dir_1100,bench_req_per_kcycle,1000
ulysses_dir_1100,cell_area_um2,4356.96
ulysses_dir_1100,core_area_um2,31081.5
ulysses_dir_1100,die_area_um2,36985.4
ulysses_dir_1100,excepted_endpoints,788
ulysses_dir_1100,exceptions,16
ulysses_dir_1100,hold_slack_ns,0.002517
ulysses_dir_1100,max_delays_ns,12.727
ulysses_dir_1100,period_ns,0.909
ulysses_dir_1100,power_mw,141.611
ulysses_dir_1100,setup_slack_ns,0.021557
ulysses_dir_1100,synth_cells,14865
ulysses_dir_1100,timed_endpoints,31818
ulysses_dir_1100,wire_length_um,282119
ulysses_dir_r14,bench_cycles,12183
ulysses_dir_r14,bench_gone_latency_max,8
ulysses_dir_r14,bench_gone_latency_spread,0
ulysses_dir_r14,bench_lines_per_kcycle,500
ulysses_dir_r14,bench_req_per_kcycle,1000
ulysses_dir_r14,cell_area_um2,4372.53
ulysses_dir_r14,core_area_um2,31081.5
ulysses_dir_r14,die_area_um2,36985.4
ulysses_dir_r14,excepted_endpoints,788
ulysses_dir_r14,exceptions,16
ulysses_dir_r14,hold_slack_ns,0.003162
ulysses_dir_r14,max_delays_ns,12.727
ulysses_dir_r14,period_ns,0.909
ulysses_dir_r14,power_mw,141.716
ulysses_dir_r14,setup_slack_ns,0.019562
ulysses_dir_r14,synth_cells,14865
ulysses_dir_r14,timed_endpoints,31818
ulysses_dir_r14,wire_length_um,282253
ulysses_dir_r15,bench_age_window_min_cycles,4101
ulysses_dir_r15,bench_cycles,12183
ulysses_dir_r15,bench_gone_latency_max,8
ulysses_dir_r15,bench_gone_latency_spread,0
ulysses_dir_r15,bench_lines_per_kcycle,500
ulysses_dir_r15,bench_req_per_kcycle,1000
ulysses_dir_r15,cell_area_um2,4372.53
ulysses_dir_r15,core_area_um2,31081.5
ulysses_dir_r15,die_area_um2,36985.4
ulysses_dir_r15,excepted_endpoints,788
ulysses_dir_r15,exceptions,16
ulysses_dir_r15,hold_slack_ns,0.003162
ulysses_dir_r15,max_delays_ns,12.727
ulysses_dir_r15,period_ns,0.909
ulysses_dir_r15,power_mw,141.714
ulysses_dir_r15,setup_slack_ns,0.019562
ulysses_dir_r15,synth_cells,14865
ulysses_dir_r15,timed_endpoints,31818
ulysses_dir_r15,wire_length_um,282253
ulysses_dir_r16,age_window_min_ns,3727.81
ulysses_dir_r16,age_window_min_ns_all_runs,3726.9
ulysses_dir_r16,bench_age_window_min_cycles,4101
ulysses_dir_r16,bench_cycles,12183
ulysses_dir_r16,bench_gone_latency_max,8
ulysses_dir_r16,bench_gone_latency_spread,0
ulysses_dir_r16,bench_lines_per_kcycle,500
ulysses_dir_r16,bench_req_per_kcycle,1000
ulysses_dir_r16,cell_area_um2,4372.53
ulysses_dir_r16,core_area_um2,31081.5
ulysses_dir_r16,die_area_um2,36985.4
ulysses_dir_r16,excepted_endpoints,788
ulysses_dir_r16,exceptions,16
ulysses_dir_r16,hold_slack_ns,0.003162
ulysses_dir_r16,max_delays_ns,12.727
ulysses_dir_r16,period_ns,0.909
ulysses_dir_r16,power_mw,113.047
ulysses_dir_r16,setup_slack_ns,0.019562
ulysses_dir_r16,synth_cells,14865
ulysses_dir_r16,timed_endpoints,31818
ulysses_dir_r16,wire_length_um,282253
ulysses_dir_r161,age_window_min_ns,3727.81
ulysses_dir_r161,age_window_min_ns_all_runs,3726.9
ulysses_dir_r161,bench_age_window_min_cycles,4101
ulysses_dir_r161,bench_cycles,12183
ulysses_dir_r161,bench_gone_latency_max,8
ulysses_dir_r161,bench_gone_latency_spread,0
ulysses_dir_r161,bench_lines_per_kcycle,500
ulysses_dir_r161,bench_lines_per_kcycle_dram100,500
ulysses_dir_r161,bench_lines_per_kcycle_dram40_41,500
ulysses_dir_r161,bench_lines_per_kcycle_dram40_44,500
ulysses_dir_r161,bench_lines_per_kcycle_paced100,500
ulysses_dir_r161,bench_lines_per_kcycle_paced40_41,500
ulysses_dir_r161,bench_lines_per_kcycle_paced40_44,500
ulysses_dir_r161,bench_req_per_kcycle,1000
ulysses_dir_r161,cell_area_um2,4756
ulysses_dir_r161,core_area_um2,31081.5
ulysses_dir_r161,die_area_um2,36985.4
ulysses_dir_r161,excepted_endpoints,788
ulysses_dir_r161,exceptions,16
ulysses_dir_r161,hold_slack_ns,0.003904
ulysses_dir_r161,max_delays_ns,12.727
ulysses_dir_r161,period_ns,0.909
ulysses_dir_r161,power_mw,113.128
ulysses_dir_r161,setup_slack_ns,0.021678
ulysses_dir_r161,synth_cells,16283
ulysses_dir_r161,timed_endpoints,35092
ulysses_dir_r161,wire_length_um,292836
ulysses_slice,bench_cycles,12132
ulysses_slice,bench_gone_latency_max,8
ulysses_slice,bench_gone_latency_spread,0
ulysses_slice,bench_lines_per_kcycle,500
ulysses_slice,bench_req_per_kcycle,1000
ulysses_slice,cell_area_um2,2266.68
ulysses_slice,core_area_um2,5739.85
ulysses_slice,die_area_um2,5739.85
ulysses_slice,excepted_endpoints,0
ulysses_slice,exceptions,4
ulysses_slice,hold_slack_ns,0.01111
ulysses_slice,period_ns,1.111
ulysses_slice,power_mw,23.4151
ulysses_slice,setup_slack_ns,0.045215
ulysses_slice,synth_cells,9583
ulysses_slice,timed_endpoints,14724
ulysses_slice,wire_length_um,88137
ulysses_slice-ageing_eco,bench_cycles,12132
ulysses_slice-ageing_eco,bench_gone_latency_max,8
ulysses_slice-ageing_eco,bench_gone_latency_spread,0
ulysses_slice-ageing_eco,bench_lines_per_kcycle,500
ulysses_slice-ageing_eco,bench_req_per_kcycle,1000
ulysses_slice-ageing_eco,cell_area_um2,2248.75
ulysses_slice-ageing_eco,core_area_um2,5739.85
ulysses_slice-ageing_eco,die_area_um2,5739.85
ulysses_slice-ageing_eco,excepted_endpoints,0
ulysses_slice-ageing_eco,exceptions,4
ulysses_slice-ageing_eco,hold_slack_ns,0.007142
ulysses_slice-ageing_eco,period_ns,1.111
ulysses_slice-ageing_eco,power_mw,23.4634
ulysses_slice-ageing_eco,setup_slack_ns,0.033198
ulysses_slice-ageing_eco,synth_cells,9627
ulysses_slice-ageing_eco,timed_endpoints,14832
ulysses_slice-ageing_eco,wire_length_um,89638
ulysses_slice_1100,bench_cycles,12183
ulysses_slice_1100,bench_gone_latency_max,8
ulysses_slice_1100,bench_gone_latency_spread,0
ulysses_slice_1100,bench_lines_per_kcycle,500
ulysses_slice_1100,bench_req_per_kcycle,1000
ulysses_slice_1100,cell_area_um2,2240.93
ulysses_slice_1100,core_area_um2,5739.85
ulysses_slice_1100,die_area_um2,5739.85
ulysses_slice_1100,excepted_endpoints,0
ulysses_slice_1100,exceptions,4
ulysses_slice_1100,hold_slack_ns,0.009855
ulysses_slice_1100,period_ns,0.909
ulysses_slice_1100,power_mw,28.8223
ulysses_slice_1100,setup_slack_ns,0.0046
ulysses_slice_1100,synth_cells,9631
ulysses_slice_1100,timed_endpoints,14832
ulysses_slice_1100,wire_length_um,88734.9
ulysses_slice_r14,bench_cycles,12183
ulysses_slice_r14,bench_gone_latency_max,8
ulysses_slice_r14,bench_gone_latency_spread,0
ulysses_slice_r14,bench_lines_per_kcycle,500
ulysses_slice_r14,bench_req_per_kcycle,1000
ulysses_slice_r14,cell_area_um2,2249.17
ulysses_slice_r14,core_area_um2,5739.85
ulysses_slice_r14,die_area_um2,5739.85
ulysses_slice_r14,excepted_endpoints,0
ulysses_slice_r14,exceptions,4
ulysses_slice_r14,hold_slack_ns,0.009905
ulysses_slice_r14,period_ns,0.909
ulysses_slice_r14,power_mw,28.8443
ulysses_slice_r14,setup_slack_ns,0.004931
ulysses_slice_r14,synth_cells,9631
ulysses_slice_r14,timed_endpoints,14832
ulysses_slice_r14,wire_length_um,88881.1
ulysses_slice_r15,age_window_min_ns,3727.81
ulysses_slice_r15,age_window_min_ns_all_runs,3726.9
ulysses_slice_r15,bench_age_window_min_cycles,4101
ulysses_slice_r15,bench_cycles,12183
ulysses_slice_r15,bench_gone_latency_max,8
ulysses_slice_r15,bench_gone_latency_spread,0
ulysses_slice_r15,bench_lines_per_kcycle,500
ulysses_slice_r15,bench_req_per_kcycle,1000
ulysses_slice_r15,cell_area_um2,2249.17
ulysses_slice_r15,core_area_um2,5739.85
ulysses_slice_r15,die_area_um2,5739.85
ulysses_slice_r15,excepted_endpoints,0
ulysses_slice_r15,exceptions,4
ulysses_slice_r15,hold_slack_ns,0.009905
ulysses_slice_r15,period_ns,0.909
ulysses_slice_r15,power_mw,28.844
ulysses_slice_r15,setup_slack_ns,0.00493
ulysses_slice_r15,synth_cells,9685
ulysses_slice_r15,timed_endpoints,14836
ulysses_slice_r15,wire_length_um,88916.9
ulysses_slice_r16,age_window_min_ns,3727.81
ulysses_slice_r16,age_window_min_ns_all_runs,3726.9
ulysses_slice_r16,bench_age_window_min_cycles,4101
ulysses_slice_r16,bench_cycles,12183
ulysses_slice_r16,bench_gone_latency_max,8
ulysses_slice_r16,bench_gone_latency_spread,0
ulysses_slice_r16,bench_lines_per_kcycle,500
ulysses_slice_r16,bench_req_per_kcycle,1000
ulysses_slice_r16,cell_area_um2,2249.14
ulysses_slice_r16,core_area_um2,5739.85
ulysses_slice_r16,die_area_um2,5739.85
ulysses_slice_r16,excepted_endpoints,0
ulysses_slice_r16,exceptions,4
ulysses_slice_r16,hold_slack_ns,0.006898
ulysses_slice_r16,period_ns,0.909
ulysses_slice_r16,power_mw,21.6772
ulysses_slice_r16,setup_slack_ns,0.004265
ulysses_slice_r16,synth_cells,9690
ulysses_slice_r16,timed_endpoints,14844
ulysses_slice_r16,wire_length_um,88942.8
ulysses_slice_r161,age_window_min_ns,3727.81
ulysses_slice_r161,age_window_min_ns_all_runs,3726.9
ulysses_slice_r161,bench_age_window_min_cycles,4101
ulysses_slice_r161,bench_cycles,12183
ulysses_slice_r161,bench_gone_latency_max,8
ulysses_slice_r161,bench_gone_latency_spread,0
ulysses_slice_r161,bench_lines_per_kcycle,500
ulysses_slice_r161,bench_lines_per_kcycle_dram100,500
ulysses_slice_r161,bench_lines_per_kcycle_dram40_41,500
ulysses_slice_r161,bench_lines_per_kcycle_dram40_44,500
ulysses_slice_r161,bench_lines_per_kcycle_paced100,500
ulysses_slice_r161,bench_lines_per_kcycle_paced40_41,500
ulysses_slice_r161,bench_lines_per_kcycle_paced40_44,500
ulysses_slice_r161,bench_req_per_kcycle,1000
ulysses_slice_r161,cell_area_um2,2249.14
ulysses_slice_r161,core_area_um2,5739.85
ulysses_slice_r161,die_area_um2,5739.85
ulysses_slice_r161,excepted_endpoints,0
ulysses_slice_r161,exceptions,4
ulysses_slice_r161,hold_slack_ns,0.006898
ulysses_slice_r161,period_ns,0.909
ulysses_slice_r161,power_mw,21.6772
ulysses_slice_r161,setup_slack_ns,0.004265
ulysses_slice_r161,synth_cells,9690
ulysses_slice_r161,timed_endpoints,14844
ulysses_slice_r161,wire_length_um,88942.8
