name,figure,value
xpic,bench_chips_per_lane_cycle,1
xpic,bench_latency_cycles,6
xpic,bench_stream_end_ns,383341
xpic,bench_stream_start_ns,104163
xpic,cell_area_um2,488358
xpic,core_area_um2,1.66849e+06
xpic,die_area_um2,1.79017e+06
xpic,excepted_endpoints,2540
xpic,exceptions,16
xpic,hold_slack_ns,0.079152
xpic,max_delays_ns,8.695
xpic,period_ns,8.695
xpic,power_mw,20.9263
xpic,setup_slack_ns,0.991097
xpic,synth_cells,27825
xpic,timed_endpoints,13872
xpic,wire_length_um,1.85885e+06
xpic_eco,bench_chips_per_lane_cycle,1
xpic_eco,bench_latency_cycles,6
xpic_eco,bench_stream_end_ns,383341
xpic_eco,bench_stream_start_ns,104163
xpic_eco,cell_area_um2,490351
xpic_eco,core_area_um2,1.66849e+06
xpic_eco,die_area_um2,1.79017e+06
xpic_eco,excepted_endpoints,2572
xpic_eco,exceptions,16
xpic_eco,hold_slack_ns,0.079192
xpic_eco,max_delays_ns,8.695
xpic_eco,period_ns,8.695
xpic_eco,power_mw,21.0677
xpic_eco,setup_slack_ns,0.883771
xpic_eco,synth_cells,27859
xpic_eco,timed_endpoints,13940
xpic_eco,wire_length_um,1.90457e+06
xpic_eco_access,bench_chips_per_lane_cycle,1
xpic_eco_access,bench_latency_cycles,6
xpic_eco_access,bench_stream_end_ns,383341
xpic_eco_access,bench_stream_start_ns,104163
xpic_eco_access,cell_area_um2,490527
xpic_eco_access,core_area_um2,1.66849e+06
xpic_eco_access,die_area_um2,1.79017e+06
xpic_eco_access,excepted_endpoints,2580
xpic_eco_access,exceptions,16
xpic_eco_access,hold_slack_ns,0.079192
xpic_eco_access,max_delays_ns,8.695
xpic_eco_access,period_ns,8.695
xpic_eco_access,power_mw,21.082
xpic_eco_access,setup_slack_ns,0.883772
xpic_eco_access,synth_cells,27985
xpic_eco_access,timed_endpoints,13948
xpic_eco_access,wire_length_um,1.90513e+06
xpic_l2,bench_chips_per_lane_cycle,1
xpic_l2,bench_latency_cycles,6
xpic_l2,bench_stream_end_ns,347723
xpic_l2,bench_stream_start_ns,104163
xpic_l2,cell_area_um2,675369
xpic_l2,core_area_um2,2.00485e+06
xpic_l2,die_area_um2,2.13802e+06
xpic_l2,excepted_endpoints,2676
xpic_l2,exceptions,16
xpic_l2,hold_slack_ns,0.08266
xpic_l2,max_delays_ns,8.695
xpic_l2,period_ns,8.695
xpic_l2,power_mw,30.5397
xpic_l2,setup_slack_ns,0.331024
xpic_l2,synth_cells,38802
xpic_l2,timed_endpoints,17562
xpic_l2,wire_length_um,2.90414e+06
xpic_l2_fast,bench_chips_per_lane_cycle,1
xpic_l2_fast,bench_latency_cycles,6
xpic_l2_fast,bench_stream_end_ns,301324
xpic_l2_fast,bench_stream_start_ns,93843
xpic_l2_fast,cell_area_um2,685332
xpic_l2_fast,core_area_um2,2.00485e+06
xpic_l2_fast,die_area_um2,2.13802e+06
xpic_l2_fast,excepted_endpoints,2734
xpic_l2_fast,exceptions,16
xpic_l2_fast,hold_slack_ns,0.082448
xpic_l2_fast,max_delays_ns,7.407
xpic_l2_fast,period_ns,7.407
xpic_l2_fast,power_mw,29.7928
xpic_l2_fast,setup_slack_ns,0.577803
xpic_l2_fast,synth_cells,37730
xpic_l2_fast,timed_endpoints,18548
xpic_l2_fast,wire_length_um,2.65313e+06
xpic_l2_fast_eco,bench_chips_per_lane_cycle,1
xpic_l2_fast_eco,bench_latency_cycles,6
xpic_l2_fast_eco,bench_stream_end_ns,301324
xpic_l2_fast_eco,bench_stream_start_ns,93843
xpic_l2_fast_eco,cell_area_um2,685513
xpic_l2_fast_eco,core_area_um2,2.00485e+06
xpic_l2_fast_eco,die_area_um2,2.13802e+06
xpic_l2_fast_eco,excepted_endpoints,2742
xpic_l2_fast_eco,exceptions,16
xpic_l2_fast_eco,hold_slack_ns,0.082544
xpic_l2_fast_eco,max_delays_ns,7.407
xpic_l2_fast_eco,period_ns,7.407
xpic_l2_fast_eco,power_mw,29.81
xpic_l2_fast_eco,setup_slack_ns,0.574162
xpic_l2_fast_eco,synth_cells,37674
xpic_l2_fast_eco,timed_endpoints,18556
xpic_l2_fast_eco,wire_length_um,2.65522e+06
xpic_l2_lp,bench_chips_per_lane_cycle,1
xpic_l2_lp,bench_latency_cycles,6
xpic_l2_lp,bench_stream_end_ns,347723
xpic_l2_lp,bench_stream_start_ns,104163
xpic_l2_lp,cell_area_um2,662042
xpic_l2_lp,core_area_um2,2.00485e+06
xpic_l2_lp,die_area_um2,2.13802e+06
xpic_l2_lp,excepted_endpoints,2592
xpic_l2_lp,exceptions,16
xpic_l2_lp,hold_slack_ns,0.070584
xpic_l2_lp,max_delays_ns,8.695
xpic_l2_lp,period_ns,8.695
xpic_l2_lp,power_mw,24.3874
xpic_l2_lp,setup_slack_ns,0.242023
xpic_l2_lp,synth_cells,36271
xpic_l2_lp,timed_endpoints,17758
xpic_l2_lp,wire_length_um,2.83933e+06
xpic_l2_metal,bench_chips_per_lane_cycle,1
xpic_l2_metal,bench_latency_cycles,6
xpic_l2_metal,bench_stream_end_ns,347723
xpic_l2_metal,bench_stream_start_ns,104163
xpic_l2_metal,cell_area_um2,675369
xpic_l2_metal,core_area_um2,2.00485e+06
xpic_l2_metal,die_area_um2,2.13802e+06
xpic_l2_metal,excepted_endpoints,2688
xpic_l2_metal,exceptions,16
xpic_l2_metal,hold_slack_ns,0.082937
xpic_l2_metal,max_delays_ns,8.695
xpic_l2_metal,period_ns,8.695
xpic_l2_metal,power_mw,30.5438
xpic_l2_metal,setup_slack_ns,0.331053
xpic_l2_metal,synth_cells,38492
xpic_l2_metal,timed_endpoints,17572
xpic_l2_metal,wire_length_um,2.90742e+06
xpic_l2_wide,bench_chips_per_lane_cycle,1
xpic_l2_wide,bench_latency_cycles,6
xpic_l2_wide,bench_stream_end_ns,301324
xpic_l2_wide,bench_stream_start_ns,93843
xpic_l2_wide,cell_area_um2,684208
xpic_l2_wide,core_area_um2,1.9676e+06
xpic_l2_wide,die_area_um2,2.09955e+06
xpic_l2_wide,excepted_endpoints,2720
xpic_l2_wide,exceptions,16
xpic_l2_wide,hold_slack_ns,0.085515
xpic_l2_wide,max_delays_ns,7.407
xpic_l2_wide,period_ns,7.407
xpic_l2_wide,power_mw,29.3978
xpic_l2_wide,setup_slack_ns,0.569869
xpic_l2_wide,synth_cells,37603
xpic_l2_wide,timed_endpoints,18352
xpic_l2_wide,wire_length_um,2.6875e+06
xpic_l2_wide_b,bench_chips_per_lane_cycle,1
xpic_l2_wide_b,bench_latency_cycles,6
xpic_l2_wide_b,bench_stream_end_ns,301324
xpic_l2_wide_b,bench_stream_start_ns,93843
xpic_l2_wide_b,cell_area_um2,692119
xpic_l2_wide_b,core_area_um2,1.9676e+06
xpic_l2_wide_b,die_area_um2,2.09955e+06
xpic_l2_wide_b,excepted_endpoints,2720
xpic_l2_wide_b,exceptions,16
xpic_l2_wide_b,hold_slack_ns,0.072564
xpic_l2_wide_b,max_delays_ns,7.407
xpic_l2_wide_b,period_ns,7.407
xpic_l2_wide_b,power_mw,29.8908
xpic_l2_wide_b,setup_slack_ns,0.572569
xpic_l2_wide_b,synth_cells,37603
xpic_l2_wide_b,timed_endpoints,18352
xpic_l2_wide_b,wire_length_um,2.69515e+06
xpic_l2_wide_b_eco,bench_chips_per_lane_cycle,1
xpic_l2_wide_b_eco,bench_latency_cycles,6
xpic_l2_wide_b_eco,bench_stream_end_ns,301324
xpic_l2_wide_b_eco,bench_stream_start_ns,93843
xpic_l2_wide_b_eco,cell_area_um2,692402
xpic_l2_wide_b_eco,core_area_um2,1.9676e+06
xpic_l2_wide_b_eco,die_area_um2,2.09955e+06
xpic_l2_wide_b_eco,excepted_endpoints,2728
xpic_l2_wide_b_eco,exceptions,16
xpic_l2_wide_b_eco,hold_slack_ns,0.072689
xpic_l2_wide_b_eco,max_delays_ns,7.407
xpic_l2_wide_b_eco,period_ns,7.407
xpic_l2_wide_b_eco,power_mw,29.9131
xpic_l2_wide_b_eco,setup_slack_ns,0.572568
xpic_l2_wide_b_eco,synth_cells,37602
xpic_l2_wide_b_eco,timed_endpoints,18360
xpic_l2_wide_b_eco,wire_length_um,2.69965e+06
