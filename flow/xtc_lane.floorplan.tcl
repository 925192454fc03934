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
  set halo [expr {round($macro_halo * $dbu)}]
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    odb::dbBox_create [$block findInst $name] $halo $halo $halo $halo
    set y [expr {$y + $step}]
  }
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
place_memory_column [lrange $memories 0 $west_count-1] $core_margin MY
place_memory_column [lrange $memories $west_count end] [expr {$die_width - $core_margin - $memory_width}] R0

# Pins
# Every signal pin stands where release 1.1 put it (flow/xtc_lane.pins.def), so the cluster's
# wiring to the lanes keeps its pins whatever the placement does.
source flow/pin_plan.tcl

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
