# Global and detailed routing of the cluster on M2 to M7
source flow/xtc_cluster.settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/xtc_cluster.scenes.tcl
source flow/xtc_cluster.insertion.tcl
source flow/xtc_lane.reports.tcl
source flow/scan_hold.tcl
read_db $::env(RESULTS_DIR)/cts.odb
set clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $::env(LAYOUT_THREADS)
set report_dir $::env(REPORTS_DIR)

# Test mode
# test_mode is held by case analysis in both modes, so repair passes over its net, which reaches
# the lanes' south edges, the clock muxes, the synchronizers and the scan enable's gate. Its loads
# are taken in groups of nearby pins, each behind a buffer of its own. The scan enable is timed in
# capture and left to repair.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set test_group_size 6
set test_buffer_cell BUFx4_ASAP7_75t_R
foreach port {test_mode} {
  set net [$block findNet $port]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  while {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  }
  set points {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend points [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}]]
  }
  set points [lsort -real -index 2 [lsort -real -index 1 $points]]
  set group 0
  for {set first 0} {$first < [llength $points]} {incr first $test_group_size} {
    set members [lrange $points $first [expr {$first + $test_group_size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap point $members { lindex $point 1 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $members { lindex $point 2 }]] / [llength $members]}]
    insert_buffer -buffer_cell $test_buffer_cell \
      -load_pins [get_pins [lmap point $members { string map {\\ ""} [lindex $point 0] }]] \
      -location [list $x $y] -buffer_name ${port}_group$group -net_name ${port}_group${group}_net
    incr group
  }
  puts "$port: [llength $loads] loads behind $group buffers"
}
detailed_placement

# Routing resources
# M8 and M9 carry power alone. Over the lanes the top has the reserved M6 bands and M7.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layers adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Global route
global_route -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_scenes $report_dir/route_global_slack.txt

# Repair on global routes
# Slew and load were repaired at the clock tree stage. Here repair_design buffers the nets to the
# lanes' north pins again, round the lanes, and made setup far worse, so timing alone is repaired.
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
unset_dont_use [get_lib_cells $delay_cells]
puts "scan hold: [repair_scan_hold $hold_margin] delay cells on scan inputs"
repair_hold $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $delay_cells]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes $report_dir/route_repaired_slack.txt
write_db $::env(RESULTS_DIR)/global_routed.odb

# Detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_time_limit $detailed_route_time_limit -verbose 1

# Repair on extracted wires
repair_on_extracted_wires $setup_margin $hold_margin [list -ext_model_file $platform/rcx_patterns.rules] \
  [list -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer] [list -max_buffer_percent $hold_buffer_percent]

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
