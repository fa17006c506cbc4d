name,figure,value
tic_lane,bench_cycles,4096
tic_lane,bench_latency_cycles,14
tic_lane,bench_samples_per_cycle,8
tic_lane,cell_area_um2,1395.25
tic_lane,core_area_um2,2659.39
tic_lane,die_area_um2,2820.36
tic_lane,excepted_endpoints,44
tic_lane,exceptions,30
tic_lane,hold_slack_ns,0.01504
tic_lane,max_delays_ns,1.3
tic_lane,period_ns,1
tic_lane,power_mw,4.45051
tic_lane,setup_slack_ns,0.078326
tic_lane,synth_cells,7747
tic_lane,timed_endpoints,10205
tic_lane,wire_length_um,32819.4
tic_lane_1050,bench_cycles,4096
tic_lane_1050,bench_latency_cycles,14
tic_lane_1050,bench_samples_per_cycle,8
tic_lane_1050,cell_area_um2,1395.25
tic_lane_1050,core_area_um2,2659.39
tic_lane_1050,die_area_um2,2820.36
tic_lane_1050,excepted_endpoints,44
tic_lane_1050,exceptions,30
tic_lane_1050,hold_slack_ns,0.01504
tic_lane_1050,max_delays_ns,1.252
tic_lane_1050,period_ns,0.952
tic_lane_1050,power_mw,4.62711
tic_lane_1050,setup_slack_ns,0.030326
tic_lane_1050,synth_cells,7747
tic_lane_1050,timed_endpoints,10205
tic_lane_1050,wire_length_um,32819.4
tic_top,bench_cycles,4096
tic_top,bench_latency_cycles,14
tic_top,bench_samples_per_cycle,8
tic_top,cell_area_um2,2619.41
tic_top,core_area_um2,48238.2
tic_top,die_area_um2,50438.1
tic_top,excepted_endpoints,968
tic_top,exceptions,64
tic_top,hold_slack_ns,0.013723
tic_top,max_delays_ns,6.3
tic_top,period_ns,1
tic_top,power_mw,92.8748
tic_top,setup_slack_ns,0.060317
tic_top,synth_cells,11272
tic_top,timed_endpoints,18996
tic_top,wire_length_um,525949
tic_top_1050,bench_cycles,4096
tic_top_1050,bench_latency_cycles,14
tic_top_1050,bench_samples_per_cycle,8
tic_top_1050,cell_area_um2,2619.41
tic_top_1050,core_area_um2,48238.2
tic_top_1050,die_area_um2,50438.1
tic_top_1050,excepted_endpoints,968
tic_top_1050,exceptions,64
tic_top_1050,hold_slack_ns,0.013723
tic_top_1050,max_delays_ns,6.252
tic_top_1050,period_ns,0.952
tic_top_1050,power_mw,97.0669
tic_top_1050,setup_slack_ns,0.012317
tic_top_1050,synth_cells,11272
tic_top_1050,timed_endpoints,18996
tic_top_1050,wire_length_um,525949
tic_top_eco1,bench_cycles,4096
tic_top_eco1,bench_latency_cycles,14
tic_top_eco1,bench_samples_per_cycle,8
tic_top_eco1,cell_area_um2,2609.82
tic_top_eco1,core_area_um2,48238.2
tic_top_eco1,die_area_um2,50438.1
tic_top_eco1,excepted_endpoints,620
tic_top_eco1,exceptions,60
tic_top_eco1,hold_slack_ns,0.010763
tic_top_eco1,max_delays_ns,6.3
tic_top_eco1,period_ns,1
tic_top_eco1,power_mw,91.5889
tic_top_eco1,setup_slack_ns,0.051988
tic_top_eco1,synth_cells,11169
tic_top_eco1,timed_endpoints,18987
tic_top_eco1,wire_length_um,528844
tic_top_eco2,bench_cycles,4096
tic_top_eco2,bench_latency_cycles,14
tic_top_eco2,bench_samples_per_cycle,8
tic_top_eco2,cell_area_um2,2616.51
tic_top_eco2,core_area_um2,48238.2
tic_top_eco2,die_area_um2,50438.1
tic_top_eco2,excepted_endpoints,620
tic_top_eco2,exceptions,60
tic_top_eco2,hold_slack_ns,0.012705
tic_top_eco2,max_delays_ns,6.3
tic_top_eco2,period_ns,1
tic_top_eco2,power_mw,91.7145
tic_top_eco2,setup_slack_ns,0.036559
tic_top_eco2,synth_cells,11287
tic_top_eco2,timed_endpoints,18993
tic_top_eco2,wire_length_um,522361
tic_top_wide,bench_cycles,4096
tic_top_wide,bench_latency_cycles,14
tic_top_wide,bench_samples_per_cycle,8
tic_top_wide,cell_area_um2,2739.09
tic_top_wide,core_area_um2,48921.1
tic_top_wide,die_area_um2,51025.3
tic_top_wide,excepted_endpoints,964
tic_top_wide,exceptions,64
tic_top_wide,hold_slack_ns,0.014096
tic_top_wide,max_delays_ns,6.3
tic_top_wide,period_ns,1
tic_top_wide,power_mw,87.2675
tic_top_wide,setup_slack_ns,0.069351
tic_top_wide,synth_cells,11543
tic_top_wide,timed_endpoints,19704
tic_top_wide,wire_length_um,471185
tic_top_wide_1050,bench_cycles,4096
tic_top_wide_1050,bench_latency_cycles,14
tic_top_wide_1050,bench_samples_per_cycle,8
tic_top_wide_1050,cell_area_um2,2739.09
tic_top_wide_1050,core_area_um2,48921.1
tic_top_wide_1050,die_area_um2,51025.3
tic_top_wide_1050,excepted_endpoints,964
tic_top_wide_1050,exceptions,64
tic_top_wide_1050,hold_slack_ns,0.014096
tic_top_wide_1050,max_delays_ns,6.252
tic_top_wide_1050,period_ns,0.952
tic_top_wide_1050,power_mw,91.1928
tic_top_wide_1050,setup_slack_ns,0.021351
tic_top_wide_1050,synth_cells,11543
tic_top_wide_1050,timed_endpoints,19704
tic_top_wide_1050,wire_length_um,471185
