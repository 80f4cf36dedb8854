name,figure,value
allier_tile,bench_corner_latency,6
allier_tile,bench_feat2_cycles,16
allier_tile,cell_area_um2,288263
allier_tile,core_area_um2,450864
allier_tile,die_area_um2,462400
allier_tile,excepted_endpoints,0
allier_tile,exceptions,1
allier_tile,hold_slack_ns,0.054799
allier_tile,period_ns,7.3
allier_tile,power_mw,8.65223
allier_tile,setup_slack_ns,0.223277
allier_tile,synth_cells,9626
allier_tile,timed_endpoints,15621
allier_tile,wire_length_um,815081
allier_tile_150,bench_corner_latency,6
allier_tile_150,bench_feat2_cycles,16
allier_tile_150,cell_area_um2,288263
allier_tile_150,core_area_um2,450864
allier_tile_150,die_area_um2,462400
allier_tile_150,excepted_endpoints,0
allier_tile_150,exceptions,1
allier_tile_150,hold_slack_ns,0.054799
allier_tile_150,period_ns,6.666
allier_tile_150,power_mw,9.47479
allier_tile_150,setup_slack_ns,0.223277
allier_tile_150,synth_cells,9626
allier_tile_150,timed_endpoints,15621
allier_tile_150,wire_length_um,815081
allier_top,bench_corner_latency,6
allier_top,bench_cycles,116223
allier_top,bench_feat2_cycles,16
allier_top,cell_area_um2,887653
allier_top,core_area_um2,7.24255e+06
allier_top,die_area_um2,7.36638e+06
allier_top,excepted_endpoints,8
allier_top,exceptions,7
allier_top,hold_slack_ns,0.09956
allier_top,max_delays_ns,3
allier_top,period_ns,7.3
allier_top,power_mw,61.4844
allier_top,setup_slack_ns,0.928753
allier_top,synth_cells,35544
allier_top,timed_endpoints,45033
allier_top,wire_length_um,4.81512e+06
allier_top_150,bench_corner_latency,6
allier_top_150,bench_cycles,116223
allier_top_150,bench_feat2_cycles,16
allier_top_150,cell_area_um2,887653
allier_top_150,core_area_um2,7.24255e+06
allier_top_150,die_area_um2,7.36638e+06
allier_top_150,excepted_endpoints,8
allier_top_150,exceptions,7
allier_top_150,hold_slack_ns,0.09956
allier_top_150,max_delays_ns,3
allier_top_150,period_ns,6.666
allier_top_150,power_mw,67.3294
allier_top_150,setup_slack_ns,0.294754
allier_top_150,synth_cells,35544
allier_top_150,timed_endpoints,45033
allier_top_150,wire_length_um,4.81512e+06
allier_top_eco,bench_corner_latency,6
allier_top_eco,bench_cycles,116223
allier_top_eco,bench_feat2_cycles,16
allier_top_eco,cell_area_um2,888172
allier_top_eco,core_area_um2,7.24255e+06
allier_top_eco,die_area_um2,7.36638e+06
allier_top_eco,excepted_endpoints,8
allier_top_eco,exceptions,7
allier_top_eco,hold_slack_ns,0.090207
allier_top_eco,max_delays_ns,3
allier_top_eco,period_ns,7.3
allier_top_eco,power_mw,65.46
allier_top_eco,setup_slack_ns,0.326683
allier_top_eco,synth_cells,35556
allier_top_eco,timed_endpoints,45062
allier_top_eco,wire_length_um,4.88633e+06
allier_top_eco1,bench_corner_latency,6
allier_top_eco1,bench_cycles,116223
allier_top_eco1,bench_feat2_cycles,16
allier_top_eco1,cell_area_um2,894907
allier_top_eco1,core_area_um2,7.24255e+06
allier_top_eco1,die_area_um2,7.36638e+06
allier_top_eco1,excepted_endpoints,8
allier_top_eco1,exceptions,8
allier_top_eco1,hold_slack_ns,0.085328
allier_top_eco1,max_delays_ns,3
allier_top_eco1,period_ns,7.3
allier_top_eco1,power_mw,86.7592
allier_top_eco1,setup_slack_ns,0.223486
allier_top_eco1,synth_cells,35900
allier_top_eco1,timed_endpoints,38503
allier_top_eco1,wire_length_um,4.77964e+06
