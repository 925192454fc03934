# Timing ECO on the routed cluster, ahead of fill
source flow/xtc_cluster.settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/xtc_cluster.scenes.tcl
source flow/xtc_cluster.insertion.tcl
source flow/xtc_lane.reports.tcl
read_db $::env(RESULTS_DIR)/routed.odb
set clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $::env(LAYOUT_THREADS)
set report_dir $::env(REPORTS_DIR)
set eco_setup_margin 25.0
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Before
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes $report_dir/eco_before_slack.txt

# Repair on extracted wires
# Sign-off reads the falling-edge sample registers' half-cycle paths into the history's fill count,
# and the crossbar's paths into the lanes, a little worse than the route stage does, so this round
# aims further past them.
repair_on_extracted_wires $eco_setup_margin $hold_margin [list -ext_model_file $platform/rcx_patterns.rules] \
  [list -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer] [list -max_buffer_percent $hold_buffer_percent]

# After
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes $report_dir/eco_slack.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/eco_paths.txt
detailed_route -check_only -output_drc $report_dir/eco_drc_final.rpt
puts "router markers: [count_markers $report_dir/eco_drc_final.rpt]"

# Save
write_db $::env(RESULTS_DIR)/eco.odb
