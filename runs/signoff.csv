name,figure,value
bfs_tile,bench_busy_end_ns,4028.68
bfs_tile,bench_busy_start_ns,1221.94
bfs_tile,bench_visit_rate,0.9729
bfs_tile,cell_area_um2,13175.1
bfs_tile,core_area_um2,73665.3
bfs_tile,die_area_um2,75000
bfs_tile,excepted_endpoints,288
bfs_tile,exceptions,32
bfs_tile,hold_slack_ns,0.00168
bfs_tile,max_delays_ns,0.66667
bfs_tile,period_ns,0.66667
bfs_tile,power_mw,78.1593
bfs_tile,setup_slack_ns,0.003335
bfs_tile,synth_cells,65945
bfs_tile,timed_endpoints,171839
bfs_tile,wire_length_um,743174
