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
tds_core,cell_area_um2,1.87577e+06
tds_core,core_area_um2,3.73456e+06
tds_core,die_area_um2,3.97678e+06
tds_core,excepted_endpoints,762
tds_core,exceptions,32
tds_core,hold_slack_ns,0.045576
tds_core,max_delays_ns,6
tds_core,period_ns,6.237
tds_core,power_mw,127.689
tds_core,setup_slack_ns,0
tds_core,synth_cells,78797
tds_core,timed_endpoints,70473
tds_core,wire_length_um,7.86725e+06
