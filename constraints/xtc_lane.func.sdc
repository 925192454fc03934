# xtc_lane, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 888 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# test_mode is 0 in functional operation, so the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 in functional operation. Left free, it would have to reach the scan enables of the
# falling-edge sample registers within half a period of a clock edge at the cluster's port.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memory has only a typical view, so its delays take twice the usual derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# The session that writes the lane's timing views sets timing_view_session, and the clock ports
# then get no driver, which write_timing_model would count into every arc.
if {![info exists timing_view_session]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Samples from the receive macro, captured on the falling edge
# The macro launches 355 ps after clk_out rises and holds 60 ps, the wire across the halo adds up
# to 10 ps, and every lane register sees the edge 355 to 455 ps after clk_out. Samples therefore
# arrive at most 10 ps after the lane's mean clock edge and at least 395 ps before it.
set_input_delay -max 10 {*}$clk_edge [get_ports {rx_data* rx_valid}]
set_input_delay -min -395 {*}$clk_edge [get_ports {rx_data* rx_valid}]

# Decisions and error signs to the top's input registers
# The top keeps 400 ps for the wire to the center of its strip and its register's setup.
set_output_delay -max 400 {*}$clk_edge [get_ports {dec_data* dec_valid err_sign* err_valid}]
set_output_delay -min 0 {*}$clk_edge [get_ports {dec_data* dec_valid err_sign* err_valid}]

# Aggressor windows from the top's align registers through the crossbar
# The top spends 500 ps on its align register, the 8:1 select and the wire to the lane.
set_input_delay -max 500 {*}$clk_edge [get_ports {agg_data* agg_valid*}]
set_input_delay -min 0 {*}$clk_edge [get_ports {agg_data* agg_valid*}]

# Register ring, one ring_clk register hop between nodes
# Half of the 4 ns hop belongs to the neighboring node and the channel between.
set_input_delay -max 2000 {*}$ring_edge [get_ports {ring_in_data* ring_in_valid}]
set_input_delay -min 0 {*}$ring_edge [get_ports {ring_in_data* ring_in_valid}]
set_output_delay -max 2000 {*}$ring_edge [get_ports {ring_out_data* ring_out_valid}]
set_output_delay -min 0 {*}$ring_edge [get_ports {ring_out_data* ring_out_valid}]

# Scan ports
# They carry data only in shift. scan_in reaches the falling-edge sample registers that head the
# chains, half a period after the edge, and scan_out comes from a functional register.
set_input_delay -max 100 {*}$clk_edge [get_ports scan_in*]
set_input_delay -min 0 {*}$clk_edge [get_ports scan_in*]
set_output_delay -max 444 {*}$clk_edge [get_ports scan_out*]
set_output_delay -min 0 {*}$clk_edge [get_ports scan_out*]

# Resets
# The resets are asynchronous. Their input delays only give the timer a start, one clk period
# bounds every path from them, and their hold checks stay.
set_input_delay 0 {*}$clk_edge [get_ports rst_n]
set_input_delay 0 {*}$ring_edge [get_ports ring_rst_n]
# rst_n is asynchronous and is synchronized into both domains, so one clk period bounds it.
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n]
# ring_rst_n is asynchronous and is synchronized into both domains, so one clk period bounds it.
set_max_delay 888 -ignore_clock_latency -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# Every crossing is a synchronizer or a word held behind a synchronized request, so one clk period bounds it.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound for crossings into clk.
set_max_delay 888 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same for crossings into clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
