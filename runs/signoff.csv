name,figure,value
fdb,bench_cycles,97144
fdb,bench_insert_interval_cycles,12.27
fdb,bench_lookups_delayed,0
fdb,bench_occupancy_pct,90
fdb,cell_area_um2,13109
fdb,core_area_um2,408986
fdb,die_area_um2,409059
fdb,excepted_endpoints,488
fdb,exceptions,22
fdb,hold_slack_ns,0.008356
fdb,max_delays_ns,5.714
fdb,period_ns,0.714
fdb,power_mw,986.141
fdb,setup_slack_ns,0.015361
fdb,synth_cells,63485
fdb,timed_endpoints,78895
fdb,wire_length_um,1.62179e+06
fdb_eco,bench_cycles,97669
fdb_eco,bench_insert_interval_cycles,12.27
fdb_eco,bench_lookups_delayed,0
fdb_eco,bench_occupancy_pct,90
fdb_eco,cell_area_um2,13112.4
fdb_eco,core_area_um2,408986
fdb_eco,die_area_um2,409059
fdb_eco,excepted_endpoints,488
fdb_eco,exceptions,22
fdb_eco,hold_slack_ns,0.007954
fdb_eco,max_delays_ns,5.714
fdb_eco,period_ns,0.714
fdb_eco,power_mw,986.499
fdb_eco,setup_slack_ns,0.014737
fdb_eco,synth_cells,63286
fdb_eco,timed_endpoints,78895
fdb_eco,wire_length_um,1.62425e+06
fdb_way,bench_cycles,97144
fdb_way,bench_insert_interval_cycles,12.27
fdb_way,bench_lookups_delayed,0
fdb_way,bench_occupancy_pct,90
fdb_way,cell_area_um2,3291.77
fdb_way,core_area_um2,35323.4
fdb_way,die_area_um2,36978
fdb_way,excepted_endpoints,8
fdb_way,exceptions,6
fdb_way,hold_slack_ns,0.009657
fdb_way,max_delays_ns,5.714
fdb_way,period_ns,0.714
fdb_way,power_mw,115.738
fdb_way,setup_slack_ns,0.022183
fdb_way,synth_cells,18054
fdb_way,timed_endpoints,17742
fdb_way,wire_length_um,553349
fdb_way_eco,bench_cycles,97669
fdb_way_eco,bench_insert_interval_cycles,12.27
fdb_way_eco,bench_lookups_delayed,0
fdb_way_eco,bench_occupancy_pct,90
fdb_way_eco,cell_area_um2,3299.41
fdb_way_eco,core_area_um2,35323.4
fdb_way_eco,die_area_um2,36978
fdb_way_eco,excepted_endpoints,8
fdb_way_eco,exceptions,6
fdb_way_eco,hold_slack_ns,0.009669
fdb_way_eco,max_delays_ns,5.714
fdb_way_eco,period_ns,0.714
fdb_way_eco,power_mw,115.776
fdb_way_eco,setup_slack_ns,0.022171
fdb_way_eco,synth_cells,18023
fdb_way_eco,timed_endpoints,17746
fdb_way_eco,wire_length_um,554236
