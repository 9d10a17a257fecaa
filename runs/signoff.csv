name,figure,value
tds_core,bench_bands_per_kcrossing,4000
tds_core,bench_full_end_ns,22081
tds_core,bench_full_start_ns,9605
tds_core,bench_group_start_lanes,5
tds_core,bench_idle_end_ns,46241
tds_core,bench_idle_start_ns,36790
tds_core,bench_lanes_used,5
tds_core,bench_reordered_groups,558
tds_core,bench_request_latency_cycles,13
tds_core,cell_area_um2,1.89014e+06
tds_core,core_area_um2,3.73342e+06
tds_core,die_area_um2,3.97562e+06
tds_core,excepted_endpoints,758
tds_core,exceptions,32
tds_core,hold_slack_ns,0.047304
tds_core,max_delays_ns,6
tds_core,period_ns,6.237
tds_core,power_mw,129.352
tds_core,setup_slack_ns,0
tds_core,synth_cells,78663
tds_core,timed_endpoints,70565
tds_core,wire_length_um,8.17907e+06
