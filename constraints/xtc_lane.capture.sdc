# xtc_lane, scan test with scan_en switching (ps, fF)
# Every shift path is timed here as in shift, and scan_en and the functional paths with them.

# Clocks
# In test the top drives scan_clk into both clock ports.
create_clock -name scan_clk -period 5000 [get_ports {clk ring_clk}]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# test_mode is 1 through the whole test, so the reset synchronizers hold their outputs released.
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memory has only a typical view, so its delays take twice the usual derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# Scan enable
# The top takes scan_en at a falling edge of scan_clk and passes it to the lanes within 1.0 ns
# (the specification, Scan test). The rising-edge registers and the clock gates take it at the
# next rising edge, and the falling-edge registers must not take it at the edge that launched it.
set_input_delay -max 1000 -clock_fall {*}$scan_edge [get_ports scan_en]
set_input_delay -min 0 -clock_fall {*}$scan_edge [get_ports scan_en]

# Scan chains
set_input_delay -max 2000 {*}$scan_edge [get_ports scan_in*]
set_input_delay -min 0 {*}$scan_edge [get_ports scan_in*]
set_output_delay -max 2000 {*}$scan_edge [get_ports scan_out*]
set_output_delay -min 0 {*}$scan_edge [get_ports scan_out*]

# Functional ports, held to the scan budget
set_input_delay -max 2000 {*}$scan_edge [get_ports {rx_data* rx_valid agg_data* agg_valid* ring_in_data* ring_in_valid}]
set_input_delay -min 0 {*}$scan_edge [get_ports {rx_data* rx_valid agg_data* agg_valid* ring_in_data* ring_in_valid}]
set_output_delay -max 2000 {*}$scan_edge [get_ports {dec_data* dec_valid err_sign* err_valid ring_out_data* ring_out_valid}]
set_output_delay -min 0 {*}$scan_edge [get_ports {dec_data* dec_valid err_sign* err_valid ring_out_data* ring_out_valid}]

# Resets
# The resets are asynchronous. Their input delays only give the timer a start, one clk period
# bounds every path from them, and their hold checks stay.
set_input_delay 0 {*}$scan_edge [get_ports rst_n]
set_input_delay 0 {*}$scan_edge [get_ports ring_rst_n]
# rst_n reaches only the synchronizers' first stages, whose outputs are held released in shift.
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n]
# ring_rst_n reaches only the synchronizers' first stages, whose outputs are held released in shift.
set_max_delay 888 -ignore_clock_latency -from [get_ports ring_rst_n]