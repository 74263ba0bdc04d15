name,figure,value
wfst_cluster,bench_arcs_per_cycle,3.89
wfst_cluster,bench_bist_cycles,10781
wfst_cluster,bench_cycles,25972
wfst_cluster,bench_frame_arcs_per_cycle,0.3
wfst_cluster,bench_mixed_arcs_per_cycle,2.35
wfst_cluster,bench_pair_cycles_worst,260
wfst_cluster,bench_score_beats_per_cycle,0.97
wfst_cluster,cell_area_um2,14032.4
wfst_cluster,core_area_um2,53034.8
wfst_cluster,die_area_um2,365031
wfst_cluster,excepted_endpoints,1082
wfst_cluster,exceptions,18
wfst_cluster,hold_slack_ns,0.004475
wfst_cluster,max_delays_ns,10.909
wfst_cluster,period_ns,0.909
wfst_cluster,power_mw,815.136
wfst_cluster,setup_slack_ns,0.044847
wfst_cluster,synth_cells,55588
wfst_cluster,timed_endpoints,208046
wfst_cluster,wire_length_um,2.56062e+06
wfst_lane,bench_arcs_per_cycle,3.89
wfst_lane,bench_bist_cycles,10781
wfst_lane,bench_cycles,25972
wfst_lane,bench_frame_arcs_per_cycle,0.3
wfst_lane,bench_mixed_arcs_per_cycle,2.35
wfst_lane,bench_pair_cycles_worst,260
wfst_lane,bench_score_beats_per_cycle,0.97
wfst_lane,cell_area_um2,11117.8
wfst_lane,core_area_um2,34106.7
wfst_lane,die_area_um2,34909.2
wfst_lane,excepted_endpoints,0
wfst_lane,exceptions,2
wfst_lane,hold_slack_ns,0.011797
wfst_lane,period_ns,0.909
wfst_lane,power_mw,98.9601
wfst_lane,setup_slack_ns,0.013693
wfst_lane,synth_cells,48720
wfst_lane,timed_endpoints,152017
wfst_lane,wire_length_um,619140
