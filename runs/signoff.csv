name,figure,value
shiraz_wdb,bench_cycles,5601
shiraz_wdb,bench_lane_bytes_per_cycle,32
shiraz_wdb,bench_release_latency_cycles,7
shiraz_wdb,bench_snapshot_age_hclk,5.2
shiraz_wdb,bench_workload_end_ns,3700.7
shiraz_wdb,bench_workload_start_ns,367.5
shiraz_wdb,cell_area_um2,8278.92
shiraz_wdb,core_area_um2,24508.4
shiraz_wdb,die_area_um2,25231.6
shiraz_wdb,excepted_endpoints,726
shiraz_wdb,exceptions,14
shiraz_wdb,hold_slack_ns,0.005678
shiraz_wdb,max_delays_ns,0.833
shiraz_wdb,multicycles,-1
shiraz_wdb,period_ns,0.833
shiraz_wdb,power_mw,89.611
shiraz_wdb,setup_slack_ns,0.006498
shiraz_wdb,synth_cells,54290
shiraz_wdb,timed_endpoints,45894
shiraz_wdb,wire_length_um,426070
