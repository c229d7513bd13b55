name,figure,value
fvit_lane,bench_acs_cells,12
fvit_lane,bench_alignment_cycles,2364
fvit_lane,bench_traffic_end_ns,23406
fvit_lane,bench_traffic_start_ns,7656
fvit_lane,cell_area_um2,6468.83
fvit_lane,core_area_um2,19173.2
fvit_lane,die_area_um2,19788.3
fvit_lane,excepted_endpoints,0
fvit_lane,exceptions,2
fvit_lane,hold_slack_ns,0.009747
fvit_lane,period_ns,0.833
fvit_lane,power_mw,84.5552
fvit_lane,setup_slack_ns,0.003869
fvit_lane,synth_cells,32960
fvit_lane,timed_endpoints,38652
fvit_lane,wire_length_um,204139
fvit_lane_matches,bench_acs_cells,12
fvit_lane_matches,bench_alignment_cycles,2364
fvit_lane_matches,bench_traffic_end_ns,23406
fvit_lane_matches,bench_traffic_start_ns,7656
fvit_lane_matches,cell_area_um2,6447.1
fvit_lane_matches,core_area_um2,19173.2
fvit_lane_matches,die_area_um2,19788.3
fvit_lane_matches,excepted_endpoints,0
fvit_lane_matches,exceptions,2
fvit_lane_matches,hold_slack_ns,0.003686
fvit_lane_matches,period_ns,0.833
fvit_lane_matches,power_mw,85.1196
fvit_lane_matches,setup_slack_ns,0.012556
fvit_lane_matches,synth_cells,32930
fvit_lane_matches,timed_endpoints,38560
fvit_lane_matches,wire_length_um,207364
fvit_lane_status,bench_acs_cells,12
fvit_lane_status,bench_alignment_cycles,2364
fvit_lane_status,bench_traffic_end_ns,23406
fvit_lane_status,bench_traffic_start_ns,7656
fvit_lane_status,cell_area_um2,6439.91
fvit_lane_status,core_area_um2,19173.2
fvit_lane_status,die_area_um2,19788.3
fvit_lane_status,excepted_endpoints,0
fvit_lane_status,exceptions,2
fvit_lane_status,hold_slack_ns,0.007074
fvit_lane_status,period_ns,0.833
fvit_lane_status,power_mw,83.9343
fvit_lane_status,setup_slack_ns,0.00453
fvit_lane_status,synth_cells,32930
fvit_lane_status,timed_endpoints,38652
fvit_lane_status,wire_length_um,208038
fvit_top,alignment_cycles_beyond_recurrence,316
fvit_top,bench_acs_cells,12
fvit_top,bench_alignment_cycles,2364
fvit_top,bench_traffic_end_ns,23406
fvit_top,bench_traffic_start_ns,7656
fvit_top,cell_area_um2,2251.75
fvit_top,core_area_um2,323256
fvit_top,die_area_um2,325867
fvit_top,excepted_endpoints,20
fvit_top,exceptions,8
fvit_top,hold_slack_ns,0.009884
fvit_top,max_delays_ns,0.833
fvit_top,period_ns,0.833
fvit_top,power_mw,682.737
fvit_top,setup_slack_ns,0.059578
fvit_top,synth_cells,9848
fvit_top,timed_endpoints,10305
fvit_top,wire_length_um,276282
fvit_top_matches,alignment_cycles_beyond_recurrence,316
fvit_top_matches,bench_acs_cells,12
fvit_top_matches,bench_alignment_cycles,2364
fvit_top_matches,bench_traffic_end_ns,23406
fvit_top_matches,bench_traffic_start_ns,7656
fvit_top_matches,cell_area_um2,2224.25
fvit_top_matches,core_area_um2,323256
fvit_top_matches,die_area_um2,325867
fvit_top_matches,excepted_endpoints,20
fvit_top_matches,exceptions,8
fvit_top_matches,hold_slack_ns,0.009973
fvit_top_matches,max_delays_ns,0.833
fvit_top_matches,period_ns,0.833
fvit_top_matches,power_mw,687.104
fvit_top_matches,setup_slack_ns,0.024074
fvit_top_matches,synth_cells,9461
fvit_top_matches,timed_endpoints,9918
fvit_top_matches,wire_length_um,271100
fvit_top_status,alignment_cycles_beyond_recurrence,316
fvit_top_status,bench_acs_cells,12
fvit_top_status,bench_alignment_cycles,2364
fvit_top_status,bench_traffic_end_ns,23406
fvit_top_status,bench_traffic_start_ns,7656
fvit_top_status,cell_area_um2,2297.37
fvit_top_status,core_area_um2,323256
fvit_top_status,die_area_um2,325867
fvit_top_status,excepted_endpoints,20
fvit_top_status,exceptions,8
fvit_top_status,hold_slack_ns,0.0099
fvit_top_status,max_delays_ns,0.833
fvit_top_status,period_ns,0.833
fvit_top_status,power_mw,677.827
fvit_top_status,setup_slack_ns,0.03704
fvit_top_status,synth_cells,9516
fvit_top_status,timed_endpoints,10020
fvit_top_status,wire_length_um,275151
