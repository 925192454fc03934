name,figure,value
xtc_cluster,bench_lane_symbols_per_cycle,24
xtc_cluster,cell_area_um2,3207.66
xtc_cluster,core_area_um2,55543.4
xtc_cluster,die_area_um2,70929.1
xtc_cluster,excepted_endpoints,1440
xtc_cluster,exceptions,17
xtc_cluster,hold_slack_ns,0.009822
xtc_cluster,max_delays_ns,0.888
xtc_cluster,period_ns,0.888
xtc_cluster,power_mw,325.259
xtc_cluster,setup_slack_ns,0.038809
xtc_cluster,synth_cells,13275
xtc_cluster,timed_endpoints,28530
xtc_cluster,wire_length_um,288516
xtc_lane,bench_lane_symbols_per_cycle,24
xtc_lane,cell_area_um2,4180.92
xtc_lane,core_area_um2,9674.59
xtc_lane,die_area_um2,10149.5
xtc_lane,excepted_endpoints,1498
xtc_lane,exceptions,12
xtc_lane,hold_slack_ns,0.008444
xtc_lane,max_delays_ns,0.888
xtc_lane,period_ns,0.888
xtc_lane,power_mw,42.3679
xtc_lane,setup_slack_ns,0.040214
xtc_lane,synth_cells,23433
xtc_lane,timed_endpoints,21120
xtc_lane,wire_length_um,177343
