# Fill, checks and the hand-off files of the routed lane partition
source flow/xtc_lane.settings.tcl
source flow/xtc_lane.scenes.tcl
source flow/xtc_lane.insertion.tcl
source flow/xtc_lane.reports.tcl
read_db $::env(RESULTS_DIR)/routed.odb
set clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_thread_count $::env(LAYOUT_THREADS)
set report_dir $::env(REPORTS_DIR)

# Filler cells
# Plain fillers alone, because decap cells added after routing can break the spacing to wires.
filler_placement $filler_cells
global_connect
check_placement

# Checks
check_power_grid -net VDD
check_power_grid -net VSS
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
puts "router markers: [count_markers $report_dir/final_drc.rpt]"

# Save, ahead of the extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $::env(RESULTS_DIR)/final.v
source flow/spares_report.tcl

# Parasitics for the views and for flat timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef

# Reports on extracted wires
report_scenes $report_dir/final_slack.txt
set out [open $report_dir/final_insertion.txt w]
puts $out [report_insertion]
close $out
report_clock_skew -digits 1 > $report_dir/final_skew.txt
report_clock_skew -hold -digits 1 >> $report_dir/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/final_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report_dir/final_paths.txt
report_design_area > $report_dir/final_area.txt
report_wire_length -summary > $report_dir/final_wires.txt
set out [open $report_dir/final_insertion.txt a]
puts $out "\n[report_clock_pin_slew]"
close $out
