name,figure,value
bfs_tile,bench_busy_end_ns,4132.06
bfs_tile,bench_busy_start_ns,1221.94
bfs_tile,bench_visit_rate,0.9383
bfs_tile,cell_area_um2,13308.9
bfs_tile,core_area_um2,73665.3
bfs_tile,die_area_um2,75000
bfs_tile,excepted_endpoints,288
bfs_tile,exceptions,32
bfs_tile,hold_slack_ns,0.002178
bfs_tile,max_delays_ns,0.66667
bfs_tile,period_ns,0.66667
bfs_tile,power_mw,80.364
bfs_tile,setup_slack_ns,0.008689
bfs_tile,synth_cells,66213
bfs_tile,timed_endpoints,171839
bfs_tile,wire_length_um,742077
bfs_tile-channel,bench_busy_end_ns,4132.06
bfs_tile-channel,bench_busy_start_ns,1221.94
bfs_tile-channel,bench_visit_rate,0.9383
bfs_tile-channel,cell_area_um2,13308.9
bfs_tile-channel,core_area_um2,73665.3
bfs_tile-channel,die_area_um2,75000
bfs_tile-channel,excepted_endpoints,288
bfs_tile-channel,exceptions,32
bfs_tile-channel,hold_slack_ns,0.002223
bfs_tile-channel,max_delays_ns,0.66667
bfs_tile-channel,period_ns,0.66667
bfs_tile-channel,power_mw,80.3651
bfs_tile-channel,setup_slack_ns,0.010038
bfs_tile-channel,synth_cells,66213
bfs_tile-channel,timed_endpoints,171839
bfs_tile-channel,wire_length_um,742423
bfs_tile-clock,bench_busy_end_ns,4132.73
bfs_tile-clock,bench_busy_start_ns,1221.94
bfs_tile-clock,bench_visit_rate,0.9381
bfs_tile-clock,cell_area_um2,13889.9
bfs_tile-clock,core_area_um2,73665.3
bfs_tile-clock,die_area_um2,75000
bfs_tile-clock,excepted_endpoints,288
bfs_tile-clock,exceptions,32
bfs_tile-clock,hold_slack_ns,0.003327
bfs_tile-clock,max_delays_ns,0.66667
bfs_tile-clock,period_ns,0.66667
bfs_tile-clock,power_mw,93.2242
bfs_tile-clock,setup_slack_ns,0.003777
bfs_tile-clock,synth_cells,66144
bfs_tile-clock,timed_endpoints,178503
bfs_tile-clock,wire_length_um,768001
bfs_tile-eco,bench_busy_end_ns,4132.06
bfs_tile-eco,bench_busy_start_ns,1221.94
bfs_tile-eco,bench_visit_rate,0.9383
bfs_tile-eco,cell_area_um2,13308.9
bfs_tile-eco,core_area_um2,73665.3
bfs_tile-eco,die_area_um2,75000
bfs_tile-eco,excepted_endpoints,288
bfs_tile-eco,exceptions,32
bfs_tile-eco,hold_slack_ns,0.002178
bfs_tile-eco,max_delays_ns,0.66667
bfs_tile-eco,period_ns,0.66667
bfs_tile-eco,power_mw,80.364
bfs_tile-eco,setup_slack_ns,0.008715
bfs_tile-eco,synth_cells,66213
bfs_tile-eco,timed_endpoints,171839
bfs_tile-eco,wire_length_um,742081
