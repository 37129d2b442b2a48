name,figure,value
fdb,bench_cycles,97669
fdb,bench_insert_interval_cycles,12.27
fdb,bench_lookups_delayed,0
fdb,bench_occupancy_pct,90
fdb,cell_area_um2,13678.4
fdb,core_area_um2,408986
fdb,die_area_um2,409059
fdb,excepted_endpoints,484
fdb,exceptions,23
fdb,hold_slack_ns,0.00915
fdb,max_delays_ns,5.714
fdb,period_ns,0.714
fdb,power_mw,477.754
fdb,setup_slack_ns,0.004993
fdb,synth_cells,64463
fdb,timed_endpoints,80032
fdb,wire_length_um,1.67237e+06
fdb_way,bench_cycles,97669
fdb_way,bench_insert_interval_cycles,12.27
fdb_way,bench_lookups_delayed,0
fdb_way,bench_occupancy_pct,90
fdb_way,cell_area_um2,3295.85
fdb_way,core_area_um2,35323.4
fdb_way,die_area_um2,36978
fdb_way,excepted_endpoints,8
fdb_way,exceptions,6
fdb_way,hold_slack_ns,0.008109
fdb_way,max_delays_ns,5.714
fdb_way,period_ns,0.714
fdb_way,power_mw,53.4375
fdb_way,setup_slack_ns,0.027602
fdb_way,synth_cells,18163
fdb_way,timed_endpoints,17809
fdb_way,wire_length_um,563898
