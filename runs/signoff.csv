name,figure,value
chert_ct,bench_cycles,41824
chert_ct,bench_frame_cycles,3656
chert_ct,bench_idle_end_ns,79122.5
chert_ct,bench_idle_start_ns,55203.2
chert_ct,bench_loop_cycles,3663
chert_ct,cell_area_um2,962971
chert_ct,core_area_um2,2.54238e+06
chert_ct,die_area_um2,2.61277e+06
chert_ct,excepted_endpoints,944
chert_ct,exceptions,9
chert_ct,hold_slack_ns,0.110306
chert_ct,max_delays_ns,98.47
chert_ct,period_ns,8.47
chert_ct,power_mw,73.8215
chert_ct,setup_slack_ns,0.25324
chert_ct,synth_cells,46981
chert_ct,timed_endpoints,27482
chert_ct,wire_length_um,3.53312e+06
chert_ct_133,bench_cycles,41867
chert_ct_133,bench_frame_cycles,3660
chert_ct_133,bench_idle_end_ns,70646.2
chert_ct_133,bench_idle_start_ns,49466.2
chert_ct_133,bench_loop_cycles,3665
chert_ct_133,cell_area_um2,968291
chert_ct_133,core_area_um2,2.54238e+06
chert_ct_133,die_area_um2,2.61277e+06
chert_ct_133,excepted_endpoints,948
chert_ct_133,exceptions,9
chert_ct_133,hold_slack_ns,0.115295
chert_ct_133,max_delays_ns,97.5
chert_ct_133,period_ns,7.5
chert_ct_133,power_mw,82.9838
chert_ct_133,setup_slack_ns,0.223965
chert_ct_133,synth_cells,47247
chert_ct_133,timed_endpoints,27664
chert_ct_133,wire_length_um,3.5597e+06
chert_ct_edge_hold,bench_cycles,41824
chert_ct_edge_hold,bench_frame_cycles,3656
chert_ct_edge_hold,bench_idle_end_ns,79122.5
chert_ct_edge_hold,bench_idle_start_ns,55203.2
chert_ct_edge_hold,bench_loop_cycles,3663
chert_ct_edge_hold,cell_area_um2,963835
chert_ct_edge_hold,core_area_um2,2.54238e+06
chert_ct_edge_hold,die_area_um2,2.61277e+06
chert_ct_edge_hold,excepted_endpoints,948
chert_ct_edge_hold,exceptions,9
chert_ct_edge_hold,hold_slack_ns,0.110299
chert_ct_edge_hold,max_delays_ns,98.47
chert_ct_edge_hold,period_ns,8.47
chert_ct_edge_hold,power_mw,73.825
chert_ct_edge_hold,setup_slack_ns,0.253262
chert_ct_edge_hold,synth_cells,46863
chert_ct_edge_hold,timed_endpoints,27496
chert_ct_edge_hold,wire_length_um,3.57326e+06
