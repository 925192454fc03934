name,figure,value
xtc_cluster,bench_lane_symbols_per_cycle,24
xtc_cluster,cell_area_um2,3561.97
xtc_cluster,core_area_um2,55543.4
xtc_cluster,die_area_um2,70929.1
xtc_cluster,excepted_endpoints,2084
xtc_cluster,exceptions,14
xtc_cluster,hold_slack_ns,0.013314
xtc_cluster,max_delays_ns,0.888
xtc_cluster,period_ns,0.888
xtc_cluster,power_mw,324.635
xtc_cluster,setup_slack_ns,0.00077
xtc_cluster,synth_cells,13172
xtc_cluster,timed_endpoints,15345
xtc_cluster,wire_length_um,298944
xtc_lane,bench_lane_symbols_per_cycle,24
xtc_lane,cell_area_um2,4190.09
xtc_lane,core_area_um2,9674.59
xtc_lane,die_area_um2,10149.5
xtc_lane,excepted_endpoints,1958
xtc_lane,exceptions,12
xtc_lane,hold_slack_ns,0.012026
xtc_lane,max_delays_ns,0.888
xtc_lane,period_ns,0.888
xtc_lane,power_mw,42.2323
xtc_lane,setup_slack_ns,0.033832
xtc_lane,synth_cells,23573
xtc_lane,timed_endpoints,21090
xtc_lane,wire_length_um,175146
