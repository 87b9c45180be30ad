name,figure,value
shiraz_wdb,bench_cycles,5601
shiraz_wdb,bench_lane_bytes_per_cycle,32
shiraz_wdb,bench_release_latency_cycles,7
shiraz_wdb,bench_snapshot_age_hclk,5.2
shiraz_wdb,bench_workload_end_ns,3700.7
shiraz_wdb,bench_workload_start_ns,367.5
shiraz_wdb,cell_area_um2,7346.15
shiraz_wdb,core_area_um2,24508.4
shiraz_wdb,die_area_um2,25231.6
shiraz_wdb,excepted_endpoints,742
shiraz_wdb,exceptions,14
shiraz_wdb,hold_slack_ns,0.005918
shiraz_wdb,max_delays_ns,0.833
shiraz_wdb,multicycles,-1
shiraz_wdb,period_ns,0.833
shiraz_wdb,power_mw,77.4015
shiraz_wdb,setup_slack_ns,0.006062
shiraz_wdb,synth_cells,40727
shiraz_wdb,timed_endpoints,46094
shiraz_wdb,wire_length_um,385989
shiraz_wdb_eco1,bench_cycles,5601
shiraz_wdb_eco1,bench_lane_bytes_per_cycle,32
shiraz_wdb_eco1,bench_release_latency_cycles,7
shiraz_wdb_eco1,bench_snapshot_age_hclk,5.2
shiraz_wdb_eco1,bench_workload_end_ns,3700.7
shiraz_wdb_eco1,bench_workload_start_ns,367.5
shiraz_wdb_eco1,cell_area_um2,8287.14
shiraz_wdb_eco1,core_area_um2,24508.4
shiraz_wdb_eco1,die_area_um2,25231.6
shiraz_wdb_eco1,excepted_endpoints,742
shiraz_wdb_eco1,exceptions,14
shiraz_wdb_eco1,hold_slack_ns,0.005099
shiraz_wdb_eco1,max_delays_ns,0.833
shiraz_wdb_eco1,multicycles,-1
shiraz_wdb_eco1,period_ns,0.833
shiraz_wdb_eco1,power_mw,89.6321
shiraz_wdb_eco1,setup_slack_ns,0.006498
shiraz_wdb_eco1,synth_cells,54406
shiraz_wdb_eco1,timed_endpoints,45942
shiraz_wdb_eco1,wire_length_um,426962
