name,figure,value
sumbel_kou,bench_activity_end_ns,6369
sumbel_kou,bench_activity_start_ns,135
sumbel_kou,bench_batch_cycles,1678
sumbel_kou,cell_area_um2,12838.1
sumbel_kou,core_area_um2,41840.6
sumbel_kou,die_area_um2,43682.4
sumbel_kou,excepted_endpoints,1369
sumbel_kou,exceptions,11
sumbel_kou,hold_slack_ns,0.01003
sumbel_kou,max_delays_ns,1.25
sumbel_kou,period_ns,1.25
sumbel_kou,power_mw,47.0764
sumbel_kou,setup_slack_ns,0.028301
sumbel_kou,synth_cells,71114
sumbel_kou,timed_endpoints,81300
sumbel_kou,wire_length_um,760272
sumbel_kou_rev2,bench_activity_end_ns,6369
sumbel_kou_rev2,bench_activity_start_ns,135
sumbel_kou_rev2,bench_batch_cycles,1678
sumbel_kou_rev2,cell_area_um2,12916.1
sumbel_kou_rev2,core_area_um2,41840.6
sumbel_kou_rev2,die_area_um2,43682.4
sumbel_kou_rev2,excepted_endpoints,1561
sumbel_kou_rev2,exceptions,11
sumbel_kou_rev2,hold_slack_ns,0.010031
sumbel_kou_rev2,max_delays_ns,1.25
sumbel_kou_rev2,period_ns,1.25
sumbel_kou_rev2,power_mw,47.1701
sumbel_kou_rev2,setup_slack_ns,0.024136
sumbel_kou_rev2,synth_cells,71358
sumbel_kou_rev2,timed_endpoints,81684
sumbel_kou_rev2,wire_length_um,780094
