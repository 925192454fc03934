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
set scan_enable_fanout 16
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set control_reach 30.0
set control_driver BUFx12f_ASAP7_75t_R
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Before
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes $report_dir/eco_before_slack.txt

# Scan enable fan-out
# scan_en is a constant in both modes, so repair sees no slew on its nets, where sign-off found up
# to 0.55 ns at SS on a BUFx3 with 39 enable pins. Each net that reaches scan enable pins with more
# loads than the limit gets its loads split, west to east, among new buffers at their centres.
# insert_buffer appends a number to each name, so the new buffers are found by their prefix.
global_route -start_incremental
set split_nets {}
set new_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set loads {}
  set enables 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    if {[[$iterm getMTerm] getName] eq "SE"} {
      incr enables
    }
  }
  if {$enables == 0 || [llength $loads] <= $scan_enable_fanout} continue
  set placed {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend placed [list $x $y $iterm]
  }
  set placed [lsort -integer -index 0 $placed]
  set groups [expr {int(ceil(double([llength $placed]) / $scan_enable_fanout))}]
  set size [expr {int(ceil(double([llength $placed]) / $groups))}]
  set name [$net getName]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set xs [lmap member $members { lindex $member 0 }]
    set ys [lmap member $members { lindex $member 1 }]
    set pins [lmap member $members {
      set iterm [lindex $member 2]
      get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }]
    set buffer eco_scan_enable_[llength $new_buffers]
    insert_buffer -buffer_cell $scan_enable_buffer -load_pins $pins \
      -location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $dbu}]] \
      -buffer_name $buffer -net_name ${buffer}_net
    lappend new_buffers $buffer
  }
  lappend split_nets $name
}
puts "eco: [llength $split_nets] scan enable nets split among [llength $new_buffers] buffers"

# Test mode reach
# test_mode is a constant too. One buffer drove the four lanes' test_mode pins and the clock mux's
# select along 220 um of wire, which sign-off read at 0.41 ns of slew at SS against the lanes'
# 0.29 ns. The driver grows, and each load more than a short reach from it gets a buffer of its
# own beside it.
set reach_buffers 0
set test_nets {}
foreach iterm [$block getITerms] {
  if {[[$iterm getMTerm] getName] eq "test_mode" && [[[$iterm getInst] getMaster] getName] eq "xtc_lane"} {
    lappend test_nets [$iterm getNet]
  }
}
set resized {}
foreach net [lsort -unique $test_nets] {
  set driver [[$net getFirstOutput] getInst]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    $driver swapMaster [[ord::get_db] findMaster $control_driver]
    lappend resized [$driver getName]
  }
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $control_reach * $dbu} continue
    set buffer eco_test_mode_$reach_buffers
    insert_buffer -buffer_cell $scan_enable_buffer \
      -load_pins [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]] \
      -buffer_name $buffer -net_name ${buffer}_net
    incr reach_buffers
  }
  lappend split_nets [$net getName]
}
puts "eco: $reach_buffers buffers at far test_mode loads"

# Falling-edge sample registers
# Their half-cycle paths into the history's fill count missed setup by 19 ps at SS in sign-off.
# They take the clock one level up the tree, about 25 ps earlier, which their capture of the
# macro's samples can give.
set moved_registers 0
foreach inst [$block getInsts] {
  if {![string match SDFL* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  if {![string match BUF* [[$leaf_driver getMaster] getName]]} continue
  set upper [[$leaf_driver findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $upper
  lappend split_nets [$leaf getName] [$upper getName]
  incr moved_registers
}
puts "eco: $moved_registers falling-edge registers one clock level up"

# Legalization
# Unchanged cells are locked while the new and resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] || [$inst getName] in $resized} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Routing of the changed nets
foreach name [lsort -unique $split_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_time_limit $detailed_route_time_limit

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
