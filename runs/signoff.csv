name,figure,value
orache_rast,bench_cycles,23290
orache_rast,bench_idle_end_ns,21171.1
orache_rast,bench_idle_start_ns,19353.1
orache_rast,bench_load_end_ns,17182.6
orache_rast,bench_load_start_ns,2653.1
orache_rast,bench_peak_stamps_per_cycle,2
orache_rast,bench_tile_evaluations_per_cycle,2
orache_rast,cell_area_um2,9785.6
orache_rast,core_area_um2,28422.3
orache_rast,core_aspect,1.2
orache_rast,die_area_um2,29903.6
orache_rast,excepted_endpoints,8
orache_rast,exceptions,10
orache_rast,hold_slack_ns,0.00589
orache_rast,max_delays_ns,12.727
orache_rast,period_ns,0.909
orache_rast,power_mw,100.384
orache_rast,setup_slack_ns,0.019286
orache_rast,synth_cells,50725
orache_rast,timed_endpoints,54710
orache_rast,wire_length_um,440585
orache_rast_1200,bench_cycles,23290
orache_rast_1200,bench_idle_end_ns,19401
orache_rast_1200,bench_idle_start_ns,17735
orache_rast_1200,bench_load_end_ns,15745.9
orache_rast_1200,bench_load_start_ns,2431.3
orache_rast_1200,bench_peak_stamps_per_cycle,2
orache_rast_1200,bench_tile_evaluations_per_cycle,2
orache_rast_1200,cell_area_um2,9962.06
orache_rast_1200,core_area_um2,28422.3
orache_rast_1200,core_aspect,1.2
orache_rast_1200,die_area_um2,29903.6
orache_rast_1200,excepted_endpoints,8
orache_rast_1200,exceptions,10
orache_rast_1200,hold_slack_ns,0.00588
orache_rast_1200,max_delays_ns,12.499
orache_rast_1200,period_ns,0.833
orache_rast_1200,power_mw,110.139
orache_rast_1200,setup_slack_ns,0.021904
orache_rast_1200,synth_cells,49861
orache_rast_1200,timed_endpoints,54708
orache_rast_1200,wire_length_um,443025
orache_rast_1200_marker,bench_cycles,23290
orache_rast_1200_marker,bench_idle_end_ns,19401
orache_rast_1200_marker,bench_idle_start_ns,17735
orache_rast_1200_marker,bench_load_end_ns,15745.9
orache_rast_1200_marker,bench_load_start_ns,2431.3
orache_rast_1200_marker,bench_peak_stamps_per_cycle,2
orache_rast_1200_marker,bench_tile_evaluations_per_cycle,2
orache_rast_1200_marker,cell_area_um2,9973.76
orache_rast_1200_marker,core_area_um2,28422.3
orache_rast_1200_marker,core_aspect,1.2
orache_rast_1200_marker,die_area_um2,29903.6
orache_rast_1200_marker,excepted_endpoints,12
orache_rast_1200_marker,exceptions,11
orache_rast_1200_marker,hold_slack_ns,0.006907
orache_rast_1200_marker,max_delays_ns,12.499
orache_rast_1200_marker,period_ns,0.833
orache_rast_1200_marker,power_mw,110.162
orache_rast_1200_marker,setup_slack_ns,0.015914
orache_rast_1200_marker,synth_cells,49399
orache_rast_1200_marker,timed_endpoints,54752
orache_rast_1200_marker,wire_length_um,445204
orache_rast_compact,bench_cycles,23290
orache_rast_compact,bench_idle_end_ns,21171.1
orache_rast_compact,bench_idle_start_ns,19353.1
orache_rast_compact,bench_load_end_ns,17182.6
orache_rast_compact,bench_load_start_ns,2653.1
orache_rast_compact,bench_peak_stamps_per_cycle,2
orache_rast_compact,bench_tile_evaluations_per_cycle,2
orache_rast_compact,cell_area_um2,9926.22
orache_rast_compact,core_area_um2,23156.8
orache_rast_compact,core_aspect,1.20233
orache_rast_compact,die_area_um2,24495.9
orache_rast_compact,excepted_endpoints,12
orache_rast_compact,exceptions,11
orache_rast_compact,hold_slack_ns,0.006431
orache_rast_compact,max_delays_ns,12.727
orache_rast_compact,period_ns,0.909
orache_rast_compact,power_mw,100.591
orache_rast_compact,setup_slack_ns,0.02807
orache_rast_compact,synth_cells,51606
orache_rast_compact,timed_endpoints,54756
orache_rast_compact,wire_length_um,421019
orache_rast_eco,bench_cycles,23290
orache_rast_eco,bench_idle_end_ns,21171.1
orache_rast_eco,bench_idle_start_ns,19353.1
orache_rast_eco,bench_load_end_ns,17182.6
orache_rast_eco,bench_load_start_ns,2653.1
orache_rast_eco,bench_peak_stamps_per_cycle,2
orache_rast_eco,bench_tile_evaluations_per_cycle,2
orache_rast_eco,cell_area_um2,9793.82
orache_rast_eco,core_area_um2,28422.3
orache_rast_eco,core_aspect,1.2
orache_rast_eco,die_area_um2,29903.6
orache_rast_eco,excepted_endpoints,8
orache_rast_eco,exceptions,10
orache_rast_eco,hold_slack_ns,0.009566
orache_rast_eco,max_delays_ns,12.727
orache_rast_eco,period_ns,0.909
orache_rast_eco,power_mw,100.651
orache_rast_eco,setup_slack_ns,0.015522
orache_rast_eco,synth_cells,62475
orache_rast_eco,timed_endpoints,54710
orache_rast_eco,wire_length_um,440646
orache_rast_marker,bench_cycles,23290
orache_rast_marker,bench_idle_end_ns,21171.1
orache_rast_marker,bench_idle_start_ns,19353.1
orache_rast_marker,bench_load_end_ns,17182.6
orache_rast_marker,bench_load_start_ns,2653.1
orache_rast_marker,bench_peak_stamps_per_cycle,2
orache_rast_marker,bench_tile_evaluations_per_cycle,2
orache_rast_marker,cell_area_um2,9804.77
orache_rast_marker,core_area_um2,28422.3
orache_rast_marker,core_aspect,1.2
orache_rast_marker,die_area_um2,29903.6
orache_rast_marker,excepted_endpoints,12
orache_rast_marker,exceptions,11
orache_rast_marker,hold_slack_ns,0.012022
orache_rast_marker,max_delays_ns,12.727
orache_rast_marker,period_ns,0.909
orache_rast_marker,power_mw,100.672
orache_rast_marker,setup_slack_ns,0.009157
orache_rast_marker,synth_cells,51606
orache_rast_marker,timed_endpoints,54754
orache_rast_marker,wire_length_um,443827
