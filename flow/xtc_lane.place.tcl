# Placement of the lane partition
source flow/xtc_lane.settings.tcl
source flow/read_libraries.tcl
read_db $::env(RESULTS_DIR)/floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# First placement, for the chain order
global_placement -density $place_density
source flow/scan_stitch.tcl

# Port buffers
# buffer_ports passes over the inputs that the constraints hold constant, so those get their own.
buffer_ports
foreach port {test_mode scan_en} {
  insert_buffer -net $port -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Timing-driven placement
global_placement -timing_driven -density $place_density

# Spare cells
set spare_clock_net clk
source flow/spares.tcl

estimate_parasitics -placement
# scan_en is held in the functional constraints, and its tree to every scan flop is built here all the same.
repair_design -case_ports
repair_timing -setup -skip_pin_swap
detailed_placement

# Checks
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
check_setup -verbose > $::env(REPORTS_DIR)/place_constraints.txt
if {[file size $::env(REPORTS_DIR)/place_constraints.txt] > 0} {
  error "the constraints leave ports or endpoints untimed: see place_constraints.txt"
}

# Reports at SS
estimate_parasitics -placement
report_design_area > $::env(REPORTS_DIR)/place_area.txt
report_worst_slack -max -digits 1 > $::env(REPORTS_DIR)/place_slack.txt
report_tns -digits 1 >> $::env(REPORTS_DIR)/place_slack.txt
report_worst_slack -min -digits 1 >> $::env(REPORTS_DIR)/place_slack.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/place_electrical.txt

# Save
write_db $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def
write_verilog -remove_cells $tap_cell $::env(RESULTS_DIR)/placed.v
