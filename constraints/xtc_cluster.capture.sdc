# xtc_cluster, scan test with scan_en switching (ps, fF)
# Every shift path is timed here as in shift, since the scan enables come from a register, and
# scan_en itself, the functional paths and the switch between shift and capture with them.

# Clocks
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# test_mode is 1 through the whole test, so the clock muxes select scan_clk and the reset
# synchronizers hold their outputs released.
set_case_analysis 1 [get_ports test_mode]
# The functional clocks stand still in test, because the muxes pass scan_clk in their place.
set_case_analysis 0 [get_ports {rx_refclk ring_clk}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */rx_macro]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */rx_macro]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# Scan enable
# The test program changes scan_en at most 2.0 ns after a rising edge of scan_clk (the
# specification, Scan test). Its register takes it at the falling edge that follows and passes it
# to the scan enables and clock gates, which take it at the next rising edge, so a capture pulse
# is a rising edge followed by a falling edge.
set_input_delay -max 2000 {*}$scan_edge [get_ports scan_en]
set_input_delay -min 0 {*}$scan_edge [get_ports scan_en]

# Scan chains
set_input_delay -max 2000 {*}$scan_edge [get_ports scan_in*]
set_input_delay -min 0 {*}$scan_edge [get_ports scan_in*]
set_output_delay -max 2000 {*}$scan_edge [get_ports scan_out*]
set_output_delay -min 0 {*}$scan_edge [get_ports scan_out*]

# Functional ports, held to the scan budget
set_input_delay -max 2000 {*}$scan_edge [get_ports {ring_in_data* ring_in_valid}]
set_input_delay -min 0 {*}$scan_edge [get_ports {ring_in_data* ring_in_valid}]
set_output_delay -max 2000 {*}$scan_edge [get_ports {pcs_* ring_out_data* ring_out_valid}]
set_output_delay -min 0 {*}$scan_edge [get_ports {pcs_* ring_out_data* ring_out_valid}]

# Resets
# Held high through shift and capture (the specification, Scan test).
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
