name,figure,value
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
