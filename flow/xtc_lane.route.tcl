# Global and detailed routing of the lane partition on M2 to M6
source flow/xtc_lane.settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/xtc_lane.scenes.tcl
source flow/xtc_lane.insertion.tcl
source flow/xtc_lane.reports.tcl
read_db $::env(RESULTS_DIR)/cts.odb
set clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $::env(LAYOUT_THREADS)
set report_dir $::env(REPORTS_DIR)

# Routing resources
# The reserved M6 bands are routing obstructions of the floorplan, so both routers keep off them.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layers adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Global route
global_route -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_scenes $report_dir/route_global_slack.txt

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes $report_dir/route_repaired_slack.txt

# Detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_time_limit $detailed_route_time_limit -verbose 1

# Repair on extracted wires
repair_on_extracted_wires $setup_margin $hold_margin [list -ext_model_file $platform/rcx_patterns.rules] \
  [list -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer]

# Reports on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes $report_dir/route_slack.txt
set out [open $report_dir/route_insertion.txt w]
puts $out [report_insertion]
close $out
report_wire_length -summary > $report_dir/route_wires.txt
detailed_route -check_only -output_drc $report_dir/route_drc_final.rpt
puts "router markers: [count_markers $report_dir/route_drc_final.rpt]"

# Save
write_db $::env(RESULTS_DIR)/routed.odb
