# Floorplan of the lane partition
source flow/xtc_lane.settings.tcl
source flow/read_libraries.tcl
read_verilog $::env(NETLIST)
link_design xtc_lane
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Outline from the utilization
# Flops count at the size of their scan twins, which replace them at the end of this stage.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF(H|L)QN(x[0-9]+_ASAP7_75t_\w+)$} [$master getName] -> edge size]} {
    set master [$db findMaster SDF$edge$size]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [expr {sqrt(($cell_area + $macro_area) / $core_utilization / $aspect_ratio)}]
set die_width [expr {$die_width_step * ceil(($core_width + 2 * $core_margin) / $die_width_step)}]
set die_height [expr {$die_height_step * ceil(($aspect_ratio * $core_width + 2 * $core_margin) / $die_height_step)}]
set die_width [format %.3f $die_width]
set die_height [format %.3f $die_height]
puts [format "outline: cells %.1f um2, memories %.1f um2, die %s x %s um" $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Memories
# They sit flush with the west and east core edges, half a side, each column stacked about the
# middle of the height. The west column is mirrored so that the pins, on the left edge of the
# cell, face the datapath as in the east column. Origins are on multiples of the die height
# step, which keeps the M4 pins on tracks and the memories on rows.
proc place_memory_column {names x orient} {
  global block dbu macro_halo die_height die_height_step memory_height
  set step [expr {$die_height_step * ceil(($memory_height + 2 * $macro_halo) / $die_height_step)}]
  set column_height [expr {([llength $names] - 1) * $step + $memory_height}]
  set y [expr {$die_height_step * round(($die_height - $column_height) / 2 / $die_height_step)}]
  set low [expr {$y - $macro_halo}]
  set halo [expr {round($macro_halo * $dbu)}]
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    odb::dbBox_create [$block findInst $name] $halo $halo $halo $halo
    set y [expr {$y + $step}]
  }
  return [list $low [expr {$y - $step + $memory_height + $macro_halo}]]
}

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getName]
  }
}
set memories [lsort -dictionary $memories]
set west_count [expr {([llength $memories] + 1) / 2}]
set memory_master [[$block findInst [lindex $memories 0]] getMaster]
set memory_width [expr {double([$memory_master getWidth]) / $dbu}]
set memory_height [expr {double([$memory_master getHeight]) / $dbu}]
lassign [place_memory_column [lrange $memories 0 $west_count-1] $core_margin MY] west_low west_high
lassign [place_memory_column [lrange $memories $west_count end] \
  [expr {$die_width - $core_margin - $memory_width}] R0] east_low east_high

# Sample pins
# rx_data and rx_valid are grouped at the middle of the south edge, bits rising from west to east,
# two M5 tracks apart, so that they line up with the receive macro's pins below.
set sample_pins {}
foreach port [get_ports rx_data*] {
  lappend sample_pins [get_full_name $port]
}
set sample_pins [lsort -dictionary $sample_pins]
lappend sample_pins rx_valid
set track_grid [$block findTrackGrid [[$db getTech] findLayer $pin_layer_horizontal_edges]]
set tracks [$track_grid getGridX]
set track_pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
set step [expr {round($sample_pin_pitch / $track_pitch)}]
set group_width [expr {([llength $sample_pins] - 1) * $sample_pin_pitch}]
set first_track [expr {round(($die_width - $group_width) / 2 / $track_pitch)}]
set index $first_track
foreach name $sample_pins {
  set x [expr {double([lindex $tracks $index]) / $dbu}]
  place_pin -pin_name $name -layer $pin_layer_horizontal_edges -location [list $x 0] -force_to_die_boundary
  incr index $step
}
set sample_west [expr {double([lindex $tracks $first_track]) / $dbu}]
set sample_east [expr {double([lindex $tracks [expr {$index - $step}]]) / $dbu}]

# The clock pin sits just west of the samples, where the top's tree reaches the lane.
set clock_track [expr {$first_track - round($clock_pin_gap / $track_pitch)}]
set x [expr {double([lindex $tracks $clock_track]) / $dbu}]
place_pin -pin_name clk -layer $pin_layer_horizontal_edges -location [list $x 0] -force_to_die_boundary

# Other pins by edge
set south {}
foreach port [get_ports {rst_n scan_en test_mode scan_in*}] {
  lappend south [get_full_name $port]
}
set north {}
foreach port [get_ports {dec_* err_* agg_* scan_out*}] {
  lappend north [get_full_name $port]
}
set west {}
foreach port [get_ports {ring_in_* ring_clk ring_rst_n}] {
  lappend west [get_full_name $port]
}
set east {}
foreach port [get_ports ring_out_*] {
  lappend east [get_full_name $port]
}
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
place_pins -hor_layers $pin_layer_vertical_edges -ver_layers $pin_layer_horizontal_edges \
  -exclude bottom:[expr {$sample_west - $clock_pin_gap - 1}]-[expr {$sample_east + 1}] \
  -exclude left:$west_low-$west_high \
  -exclude right:$east_low-$east_high

# Taps
# The halo cuts the rows around the memories, and the memories stand flush with the core edge,
# so no short row is left beside them.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source flow/xtc_lane.pdn.tcl

# Reserved M6
# A routing blockage over a third of the M6 tracks, in one band of every period up the whole
# height, keeps them for the top's buses and clock.
set layer [[$db getTech] findLayer $reserved_layer]
for {set y $reserved_offset} {$y < $die_height} {set y [expr {$y + $reserved_period}]} {
  set top [expr {min($y + $reserved_band, $die_height)}]
  odb::dbObstruction_create $block $layer 0 [expr {round($y * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($top * $dbu)}]
}

# Scan flops
source flow/scan_swap.tcl

# Save
report_design_area
write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
