# Checks and the hand-off files of the cluster after a metal-only change
source flow/xtc_cluster.settings.tcl
source flow/xtc_cluster.scenes.tcl
source flow/xtc_cluster.insertion.tcl
source flow/xtc_lane.reports.tcl
read_def $::env(RESULTS_DIR)/change.def
set clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_thread_count $::env(LAYOUT_THREADS)
set report_dir $::env(REPORTS_DIR)

# Checks
check_placement
foreach net {VDD VSS VDDA} {
  check_power_grid -net $net
}
check_antennas -report_file $report_dir/change_antennas.rpt
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
puts "router markers: [count_markers $report_dir/final_drc.rpt]"

# Save, ahead of the extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $::env(RESULTS_DIR)/final.v
source flow/spares_report.tcl

# Parasitics for flat timing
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

# Worst paths through each changed net
set in [open $report_dir/change_nets.txt]
set changed_nets [split [string trim [read $in]] "\n"]
close $in
file delete $report_dir/change_paths.txt
foreach net $changed_nets {
  foreach scene [sta::scenes] {
    report_checks -through [get_nets $net] -scenes [$scene name] -path_delay min_max -fields {slew cap fanout} \
      -digits 1 >> $report_dir/change_paths.txt
  }
}
