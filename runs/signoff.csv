name,figure,value
frs,bench_fill_bytes_per_cycle,32
frs,bench_hint_interval_cycles,2
frs,bench_hit_bytes_per_cycle,32
frs,bench_hit_first_beat_cycles,4
frs,bench_host_req_interval_cycles,1
frs,bench_idle_end_ns,10068
frs,bench_idle_start_ns,660
frs,bench_load_end_ns,9159
frs,bench_load_start_ns,2103
frs,cell_area_um2,18954
frs,core_area_um2,76240.1
frs,die_area_um2,78907.7
frs,excepted_endpoints,454
frs,exceptions,15
frs,hold_slack_ns,0.006136
frs,max_delays_ns,1.176
frs,period_ns,1.176
frs,power_mw,66.4594
frs,setup_slack_ns,0.029784
frs,synth_cells,96348
frs,timed_endpoints,125393
frs,wire_length_um,1.33318e+06
frs_950,bench_fill_bytes_per_cycle,32
frs_950,bench_hint_interval_cycles,2
frs_950,bench_hit_bytes_per_cycle,32
frs_950,bench_hit_first_beat_cycles,4
frs_950,bench_host_req_interval_cycles,1
frs_950,bench_idle_end_ns,9064
frs_950,bench_idle_start_ns,648
frs_950,bench_load_end_ns,8229
frs_950,bench_load_start_ns,1917
frs_950,cell_area_um2,18628.7
frs_950,core_area_um2,76240.1
frs_950,die_area_um2,78907.7
frs_950,excepted_endpoints,454
frs_950,exceptions,15
frs_950,hold_slack_ns,0.006019
frs_950,max_delays_ns,1.176
frs_950,period_ns,1.052
frs_950,power_mw,74.4802
frs_950,setup_slack_ns,0.016985
frs_950,synth_cells,97360
frs_950,timed_endpoints,125044
frs_950,wire_length_um,1.38094e+06
frs_deep,bench_burst_expired_at_100,2250
frs_deep,bench_fill_bytes_per_cycle,32
frs_deep,bench_full_queue_die_cycles,83462
frs_deep,bench_hint_interval_cycles,2
frs_deep,bench_hit_bytes_per_cycle,32
frs_deep,bench_hit_first_beat_cycles,4
frs_deep,bench_host_req_interval_cycles,1
frs_deep,bench_idle_end_ns,10068
frs_deep,bench_idle_start_ns,660
frs_deep,bench_load_end_ns,9159
frs_deep,bench_load_start_ns,2103
frs_deep,bench_peak_occupancy_min,12
frs_deep,bench_store1_cycles,9207
frs_deep,bench_store1_dies,32
frs_deep,cell_area_um2,31290.6
frs_deep,core_area_um2,97329.8
frs_deep,die_area_um2,100340
frs_deep,excepted_endpoints,454
frs_deep,exceptions,15
frs_deep,hold_slack_ns,0.006063
frs_deep,max_delays_ns,1.176
frs_deep,period_ns,1.176
frs_deep,power_mw,82.8009
frs_deep,setup_slack_ns,0.016004
frs_deep,synth_cells,159444
frs_deep,timed_endpoints,211184
frs_deep,wire_length_um,1.89602e+06
frs_eco,bench_fill_bytes_per_cycle,32
frs_eco,bench_hint_interval_cycles,2
frs_eco,bench_hit_bytes_per_cycle,32
frs_eco,bench_hit_first_beat_cycles,4
frs_eco,bench_host_req_interval_cycles,1
frs_eco,bench_idle_end_ns,10068
frs_eco,bench_idle_start_ns,660
frs_eco,bench_load_end_ns,9159
frs_eco,bench_load_start_ns,2103
frs_eco,cell_area_um2,18993.1
frs_eco,core_area_um2,76240.1
frs_eco,die_area_um2,78907.7
frs_eco,excepted_endpoints,454
frs_eco,exceptions,15
frs_eco,hold_slack_ns,0.006153
frs_eco,max_delays_ns,1.176
frs_eco,period_ns,1.176
frs_eco,power_mw,66.3722
frs_eco,setup_slack_ns,0.028223
frs_eco,synth_cells,96088
frs_eco,timed_endpoints,125563
frs_eco,wire_length_um,1.33966e+06
