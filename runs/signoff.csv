name,figure,value
orache_rast,bench_cycles,23808
orache_rast,bench_idle_end_ns,21641.9
orache_rast,bench_idle_start_ns,19823.9
orache_rast,bench_load_end_ns,17637.1
orache_rast,bench_load_start_ns,2722.2
orache_rast,bench_peak_stamps_per_cycle,2
orache_rast,bench_tile_evaluations_per_cycle,1.975
orache_rast,cell_area_um2,9703.75
orache_rast,core_area_um2,27254.4
orache_rast,die_area_um2,28705.4
orache_rast,excepted_endpoints,8
orache_rast,exceptions,10
orache_rast,hold_slack_ns,0.002282
orache_rast,max_delays_ns,12.727
orache_rast,period_ns,0.909
orache_rast,power_mw,99.4103
orache_rast,setup_slack_ns,0.01783
orache_rast,synth_cells,49888
orache_rast,timed_endpoints,54198
orache_rast,wire_length_um,435802
