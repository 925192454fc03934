# Cluster placement: the top's scan chains, port buffers, timing-driven global placement, repair and legalization
source flow/xtc_cluster.settings.tcl
source flow/read_libraries.tcl
read_lef views/rx_macro.lef
read_lef $::env(LANE_LEF)
read_liberty views/rx_macro_ss.lib
if {[info exists ::env(LANE_LIB)]} {
  read_liberty $::env(LANE_LIB)
}
read_db $::env(RESULTS_DIR)/floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Estimated insertion
# Until the tree is built, the clock pins on clk take the middle of the insertion window, so that
# placement and repair see the real budget of the sample paths. The clock carries it too, for the
# port budgets. The macro's refclk keeps none, since the samples launch from it, and a latency on
# a pin holds for every pin behind it, so the sinks set theirs again. The clock tree stage must
# read the constraints afresh, without this estimate.
set clock_root [get_nets -of_objects [get_pins u_rx/clk_out]]
set clock_mux [get_cells -of_objects [get_pins -of_objects $clock_root -filter "direction == input"]]
set clock_net [get_nets -of_objects [get_pins -of_objects $clock_mux -filter "direction == output"]]
set_clock_latency $estimated_clock_latency [get_clocks clk]
set_clock_latency 0 [get_pins u_rx/refclk]
set_clock_latency $estimated_clock_latency [get_pins -of_objects $clock_net -filter "direction == input"]

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# First placement, for the chain order
global_placement -density $place_density
source flow/scan_stitch.tcl

# The top's chains end on their own scan_out ports, since the lanes' chains own the ports below
# scan_first_chain.
set chain $scan_first_chain
foreach ordered $chains {
  set tail [[[lindex $ordered end] findITerm QN] getNet]
  if {$tail ne [[$block findBTerm "scan_out\[$chain\]"] getNet]} {
    error "the top's chain $chain does not end on scan_out\[$chain\]"
  }
  incr chain
}

# Port buffers
# buffer_ports passes over test_mode, which the constraints hold constant, so it gets its own.
buffer_ports
insert_buffer -net test_mode -buffer_cell BUFx2_ASAP7_75t_R -buffer_name test_mode_buffer -net_name test_mode_buffered

# Falling-edge sample registers
# Their half-cycle paths fan out across the strip. Left to the placer they stood at about
# (160, 230) um in run r5 and (102, 211) um in run r7, where the paths read -28.8 and -79.4 ps
# after routing. The farthest endpoint sets the path, so they are held at the middle of the box
# round their endpoints from the first placement.
set sample_registers {}
foreach inst [$block getInsts] {
  if {[string match SDFL* [[$inst getMaster] getName]]} {
    lappend sample_registers $inst
  }
}
set xs {}
set ys {}
set sources [lmap inst $sample_registers { get_pins "[string map {\\ {}} [$inst getName]]/QN" }]
foreach pin [get_fanout -from $sources -endpoints_only] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || $inst in $sample_registers} continue
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
puts [format "place: %d sample registers at (%.1f, %.1f) um, the middle of %d endpoints" [llength $sample_registers] \
  [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] [llength $xs]]
foreach inst $sample_registers {
  $inst setLocation $centre_x $centre_y
}
detailed_placement
foreach inst $sample_registers {
  $inst setPlacementStatus LOCKED
}

# Timing-driven placement
# The placer's own buffering is left virtual, since repair below buffers the same long nets again.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# Spare cells
# The spare flops join the tree of the clock mux's output, as the registers do.
set spare_clock_net [get_full_name $clock_net]
source flow/spares.tcl
detailed_placement

# Channels open to buffers
foreach blockage [$block getBlockages] {
  $blockage setSoft
}

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

# Test control trees
set scan_enable_fanout 16
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set control_reach 30.0
set control_driver BUFx12f_ASAP7_75t_R

# Scan enable fan-out
# The scan enable is constant in func, the only mode that placement times, so repair sees no slew on
# its nets, where sign-off found up to 0.55 ns at SS on a BUFx3 with 39 enable pins (run r3). Each net that reaches scan enable pins
# with more loads than the limit gets its loads split, west to east, among new buffers at their
# centres.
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
    set buffer scan_enable_buffer_[llength $new_buffers]
    insert_buffer -buffer_cell $scan_enable_buffer -load_pins $pins \
      -location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $dbu}]] \
      -buffer_name $buffer -net_name ${buffer}_net
    lappend new_buffers $buffer
  }
  lappend split_nets $name
}
puts "place: [llength $split_nets] scan enable nets split among [llength $new_buffers] buffers"

# Test mode reach
# test_mode is a constant too. One buffer drove the four lanes' test_mode pins and the clock mux's
# select along 220 um of wire, which sign-off read at 0.41 ns of slew at SS against the lanes'
# 0.29 ns (run r3). The driver grows, and each load more than a short reach from it gets a buffer
# of its own beside it.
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
    set buffer test_mode_reach_$reach_buffers
    insert_buffer -buffer_cell $scan_enable_buffer \
      -load_pins [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]] \
      -buffer_name $buffer -net_name ${buffer}_net
    incr reach_buffers
  }
  lappend split_nets [$net getName]
}
puts "place: $reach_buffers buffers at far test_mode loads"

detailed_placement
foreach inst $sample_registers {
  $inst setPlacementStatus PLACED
}
check_placement

# Reports at SS
estimate_parasitics -placement
report_design_area > $::env(REPORTS_DIR)/place_area.txt
report_worst_slack -max -digits 1 > $::env(REPORTS_DIR)/place_slack.txt
report_tns -digits 1 >> $::env(REPORTS_DIR)/place_slack.txt
report_worst_slack -min -digits 1 >> $::env(REPORTS_DIR)/place_slack.txt

# Setup misses by kind
# Paths from the receive macro rest on the estimated insertion, and paths into the lanes' rst_n on
# the lane's view, so both are reported apart from the rest.
set kinds {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {[string match u_rx/* $start]} {
    set kind "from the receive macro"
  } elseif {[string match u_lane*/rst_n $end]} {
    set kind "into the lanes' rst_n"
  } else {
    set kind "other"
  }
  set slack [get_property $path slack]
  if {![dict exists $kinds $kind]} {
    dict set kinds $kind [list 0 0.0 0.0]
  }
  lassign [dict get $kinds $kind] count worst total
  dict set kinds $kind [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}
set out [open $::env(REPORTS_DIR)/place_slack.txt a]
foreach kind {"from the receive macro" "into the lanes' rst_n" "other"} {
  lassign [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {0 0.0 0.0}}] count worst total
  puts $out [format "%-24s %5d endpoints, worst %7.1f, tns %9.1f" $kind $count $worst $total]
}
close $out
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/place_electrical.txt

# Strip utilization
# Cells over the free rows of the strip, and cells with the memories over the strip's core area.
set strip_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xtc_lane"} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $strip_bottom} {
    set row_area [expr {$row_area + double([$box getDX]) * [$box getDY]}]
  }
}
set cell_area 0.0
set memory_area 0.0
set buffers_below 0
set others_below {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  if {[$master getName] eq "fakeregfile_64x64"} {
    set memory_area [expr {$memory_area + $area}]
  } elseif {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    if {[$box yMin] >= $strip_bottom} {
      set cell_area [expr {$cell_area + $area}]
    } elseif {[string match BUFx* [$master getName]]} {
      incr buffers_below
    } else {
      lappend others_below [$inst getName]
    }
  }
}
set core [$block getCoreArea]
set strip_area [expr {double([$core getDX]) * ([$core yMax] - $strip_bottom)}]
set out [open $::env(REPORTS_DIR)/place_strip.txt w]
puts $out [format "strip rows %.0f um2, cells %.0f um2, utilization %.1f%%" \
  [expr {$row_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] [expr {100 * $cell_area / $row_area}]]
puts $out [format "strip core %.0f um2, cells and memories %.1f%%" \
  [expr {$strip_area / $dbu / $dbu}] [expr {100 * ($cell_area + $memory_area) / $strip_area}]]
puts $out "below the strip: $buffers_below buffers, [llength $others_below] other cells $others_below"
close $out

# Save
write_db $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def
write_verilog -remove_cells $tap_cell $::env(RESULTS_DIR)/placed.v
