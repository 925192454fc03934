name,figure,value
xtc_cluster,bench_lane_symbols_per_cycle,24
xtc_cluster,cell_area_um2,3142.68
xtc_cluster,core_area_um2,55543.4
xtc_cluster,die_area_um2,70929.1
xtc_cluster,excepted_endpoints,1440
xtc_cluster,exceptions,14
xtc_cluster,hold_slack_ns,0.008515
xtc_cluster,max_delays_ns,0.888
xtc_cluster,period_ns,0.888
xtc_cluster,power_mw,324.879
xtc_cluster,setup_slack_ns,0.023033
xtc_cluster,synth_cells,13342
xtc_cluster,timed_endpoints,15345
xtc_cluster,wire_length_um,288240
xtc_lane,bench_lane_symbols_per_cycle,24
xtc_lane,cell_area_um2,4154.63
xtc_lane,core_area_um2,9674.59
xtc_lane,die_area_um2,10149.5
xtc_lane,excepted_endpoints,1498
xtc_lane,exceptions,12
xtc_lane,hold_slack_ns,0.007154
xtc_lane,max_delays_ns,0.888
xtc_lane,period_ns,0.888
xtc_lane,power_mw,42.2965
xtc_lane,setup_slack_ns,0.034718
xtc_lane,synth_cells,23488
xtc_lane,timed_endpoints,21090
xtc_lane,wire_length_um,174654
