name,figure,value
archerfish_dir,bench_hit_latency_cycles,9
archerfish_dir,bench_line_rate_pct,100
archerfish_dir,bench_memory_round_trip_cycles,35
archerfish_dir,bench_mixed_request_rate_pct,100
archerfish_dir,bench_request_rate_pct,100
archerfish_dir,cell_area_um2,21288.4
archerfish_dir,core_area_um2,52757.3
archerfish_dir,die_area_um2,53762.6
archerfish_dir,excepted_endpoints,16
archerfish_dir,exceptions,6
archerfish_dir,hold_slack_ns,0.012821
archerfish_dir,max_delays_ns,13.2142
archerfish_dir,period_ns,1.0714
archerfish_dir,power_mw,96.095
archerfish_dir,setup_slack_ns,0.016444
archerfish_dir,synth_cells,97944
archerfish_dir,timed_endpoints,147112
archerfish_dir,wire_length_um,1.56115e+06
archerfish_dir_reduced,bench_hit_latency_cycles,9
archerfish_dir_reduced,bench_line_rate_pct,100
archerfish_dir_reduced,bench_memory_round_trip_cycles,35
archerfish_dir_reduced,bench_mixed_request_rate_pct,100
archerfish_dir_reduced,bench_request_rate_pct,100
archerfish_dir_reduced,cell_area_um2,21329.6
archerfish_dir_reduced,core_area_um2,50638.5
archerfish_dir_reduced,die_area_um2,51626.3
archerfish_dir_reduced,excepted_endpoints,16
archerfish_dir_reduced,exceptions,6
archerfish_dir_reduced,hold_slack_ns,0.017138
archerfish_dir_reduced,max_delays_ns,13.2142
archerfish_dir_reduced,period_ns,1.0714
archerfish_dir_reduced,power_mw,96.4576
archerfish_dir_reduced,setup_slack_ns,0.038875
archerfish_dir_reduced,synth_cells,98712
archerfish_dir_reduced,timed_endpoints,147122
archerfish_dir_reduced,wire_length_um,1.52177e+06
