# xtc_cluster, scan shift mode (ps, fF)

# Clocks
# Both clock muxes pass scan_clk in shift, so it reaches every register of the top and the lanes.
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# test_mode is 1 in shift, so the clock muxes select scan_clk and the reset synchronizers hold their outputs released.
set_case_analysis 1 [get_ports test_mode]
# scan_en is 1 in shift. Its register passes it on to the scan enables, which are timed from there.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks stand still in shift, because the muxes pass scan_clk in their place.
set_case_analysis 0 [get_ports {rx_refclk ring_clk}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memory has only a typical view, so its delays take twice the usual derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
# The receive macro's views hold the specification's numbers at every corner, so they count as a
# typical-only view and take the same derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */rx_macro]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */rx_macro]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# Scan chains
set_input_delay -max 2000 {*}$scan_edge [get_ports scan_in*]
set_input_delay -min 0 {*}$scan_edge [get_ports scan_in*]
set_output_delay -max 2000 {*}$scan_edge [get_ports scan_out*]
set_output_delay -min 0 {*}$scan_edge [get_ports scan_out*]

# Functional ports, held to the scan budget in shift
set_input_delay -max 2000 {*}$scan_edge [get_ports {ring_in_data* ring_in_valid}]
set_input_delay -min 0 {*}$scan_edge [get_ports {ring_in_data* ring_in_valid}]
set_output_delay -max 2000 {*}$scan_edge [get_ports {pcs_* ring_out_data* ring_out_valid}]
set_output_delay -min 0 {*}$scan_edge [get_ports {pcs_* ring_out_data* ring_out_valid}]

# Resets
# The test program holds both resets high through shift and capture (the specification, Scan test),
# so they are constants here and carry no path.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
