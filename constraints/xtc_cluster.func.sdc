# xtc_cluster, functional mode (ps, fF)

# Clocks
# The receive macro forwards rx_refclk at clk_out, so clk is generated there. Traced as one clock
# from rx_refclk through the macro's arc, the tree's common part earned no reconvergence credit in
# sign-off (run r12's hold reports), and every clk path paid the derates on about 300 ps of tree.
# The macro's samples launch from rx_refclk itself.
create_clock -name rx_refclk -period 888 [get_ports rx_refclk]
create_generated_clock -name clk -source [get_ports rx_refclk] -divide_by 1 [get_pins u_rx/clk_out]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# test_mode is 0 in functional operation, so both clock muxes pass the functional clocks and the synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 in functional operation, and test_mode holds the scan enable low behind its register.
set_case_analysis 0 [get_ports scan_en]
# scan_clk stands still in functional operation, because the muxes pass the functional clocks.
set_case_analysis 0 [get_ports scan_clk]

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
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Decisions to the PCS
set_output_delay -max 400 {*}$clk_edge [get_ports pcs_*]
set_output_delay -min 0 {*}$clk_edge [get_ports pcs_*]

# Register ring to and from the host
set_input_delay -max 1800 {*}$ring_edge [get_ports {ring_in_data* ring_in_valid}]
set_input_delay -min 0 {*}$ring_edge [get_ports {ring_in_data* ring_in_valid}]
set_output_delay -max 2000 {*}$ring_edge [get_ports {ring_out_data* ring_out_valid}]
set_output_delay -min 0 {*}$ring_edge [get_ports {ring_out_data* ring_out_valid}]

# Scan ports
# No flop takes its scan input in func, but the ports keep the budgets of the other clk ports, so
# that the chip needs no exception for them (the specification, Scan test). scan_in reaches the
# falling-edge sample registers that head the chains, half a period after the edge.
set_input_delay -max 100 {*}$clk_edge [get_ports scan_in*]
set_input_delay -min 0 {*}$clk_edge [get_ports scan_in*]
set_output_delay -max 444 {*}$clk_edge [get_ports scan_out*]
set_output_delay -min 0 {*}$clk_edge [get_ports scan_out*]

# Resets
# The resets are asynchronous. Their input delays only give the timer a start, and one clk period
# bounds every path from them, counted from the port. The input delays therefore take the ideal
# edges: counted from a register's mean clock arrival, as the data ports' budgets are, the tree's
# insertion (about 450 ps for ring_clk) would come out of the 888 ps bound.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# rst_n is asynchronous and is synchronized into both domains, so one clk period bounds it.
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n]
# ring_rst_n is asynchronous and is synchronized into both domains, so one clk period bounds it.
set_max_delay 888 -ignore_clock_latency -from [get_ports ring_rst_n]
# Each reset reaches only the first stages of its synchronizers, which settle its release, so the
# resets have no hold relation with either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# Every crossing is a synchronizer or a word held behind a synchronized request, so one clk period bounds it.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound for crossings into clk.
set_max_delay 888 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same for crossings into clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
