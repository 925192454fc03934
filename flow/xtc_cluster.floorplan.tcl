# Cluster floorplan: receive macro, lanes, memories, pins, taps, power grid and scan flops
source flow/xtc_cluster.settings.tcl
source flow/read_libraries.tcl
source $::env(LAYOUT_HOOKS)
read_lef views/rx_macro.lef
read_lef $::env(LANE_LEF)
read_liberty views/rx_macro_ss.lib
if {[info exists ::env(LANE_LIB)]} {
  read_liberty $::env(LANE_LIB)
}
read_verilog $::env(NETLIST)
link_design xtc_cluster
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    set row_height [microns [$site getHeight]]
    set site_width [microns [$site getWidth]]
  }
}

proc snap_up {value step} {
  return [expr {$step * ceil($value / $step - 1e-6)}]
}

proc snap_down {value step} {
  return [expr {$step * floor($value / $step + 1e-6)}]
}

# Pin centre of a master's terminal, relative to its origin
proc pin_x {master name} {
  set box [[$master findMTerm $name] getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Macros and lanes
set receiver [$block findInst u_rx]
set receiver_master [$receiver getMaster]
set receiver_width [microns [$receiver_master getWidth]]
set receiver_height [microns [$receiver_master getHeight]]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xtc_lane"} {
    lappend lanes [$inst getName]
  }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 4} {
  error "the cluster has [llength $lanes] lanes, and the floorplan places four"
}
set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

# Lane positions across the macro
# Lane L's sample pins stand right over the macro's lane-L group, so each lane's offset from the
# macro is the distance between the first sample pins of the two.
set lane_bits [llength [get_pins [lindex $lanes 0]/rx_data*]]
set lane_offsets {}
foreach name $lanes {
  set lane [regsub {^u_lane} $name {}]
  set offset [expr {[pin_x $receiver_master "smp_data\[[expr {$lane * $lane_bits}]\]"] - [pin_x $lane_master "rx_data\[0\]"]}]
  set check [expr {[pin_x $receiver_master "smp_valid\[$lane\]"] - [pin_x $lane_master rx_valid]}]
  if {abs($check - $offset) > 1e-3} {
    error "$name: the pitch of the sample pins differs between the lane and the macro"
  }
  lappend lane_offsets $offset
}

# Die and core
# The die spans the lanes with a side margin. The macro is flush with the south edge, and the
# core, where cells go, starts at the lanes' south edges above the macro's halo.
set lanes_west [lindex $lane_offsets 0]
set lanes_east [expr {[lindex $lane_offsets end] + $lane_width}]
set receiver_x [snap_up [expr {$side_margin - $lanes_west}] $macro_step]
set receiver_y 0.0
set core_bottom [snap_up [expr {$receiver_y + $receiver_height + $macro_halo}] $row_height]
set lane_y [snap_up $core_bottom $lane_step_y]
set die_width [format %.3f [expr {$receiver_x + $lanes_east + $side_margin}]]
set die_height [format %.3f [expr {$lane_y + $lane_height + $strip_height}]]
set core [list $core_margin $core_bottom [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
puts [format "outline: die %s x %s um, lanes at %.3f um" $die_width $die_height $lane_y]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area $core
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Receive macro
# place_macro keeps macros inside the core, which here ends above the receive macro.
$receiver setOrient R0
$receiver setOrigin [expr {round($receiver_x * $dbu)}] [expr {round($receiver_y * $dbu)}]
$receiver setPlacementStatus FIRM

# Lanes and channels
set lane_boxes {}
foreach name $lanes offset $lane_offsets {
  set x [expr {$receiver_x + $offset}]
  if {abs($x - [snap_down $x $lane_step_x]) > 1e-3} {
    error "$name lands at x = $x um, off the M5 tracks"
  }
  place_macro -macro_name $name -location [list $x $lane_y] -orientation R0 -exact
  lappend lane_boxes [list $x $lane_y [expr {$x + $lane_width}] [expr {$lane_y + $lane_height}]]
}
set channels {}
foreach west [lrange $lane_boxes 0 end-1] east [lrange $lane_boxes 1 end] {
  set channel [expr {[lindex $east 0] - [lindex $west 2]}]
  if {$channel > $channel_limit} {
    error [format "a channel between lanes is %.3f um wide, over %.1f um" $channel $channel_limit]
  }
  lappend channels [list [lindex $west 2] $lane_y [lindex $east 0] [expr {$lane_y + $lane_height}]]
  puts [format "channel: %.3f um" $channel]
}
set lanes_top [expr {$lane_y + $lane_height}]

# Memories
# They stand flush with the core's north edge in the middle of the strip, each pair back to back
# (R0 then MY), so that every pin edge faces a gap of logic.
set memories {}
foreach prefix $memory_order {
  set found {}
  foreach inst [$block getInsts] {
    # The database keeps the netlist's escapes in bus indices.
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string first $prefix $name] == 0} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "memory prefix $prefix matches [llength $found] instances"
  }
  lappend memories [lindex $found 0]
}
set memory_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    incr memory_count
  }
}
if {$memory_count != [llength $memories]} {
  error "the top has $memory_count memories, and the floorplan places [llength $memories]"
}
set memory_master [[$block findInst [lindex $memories 0]] getMaster]
set memory_width [microns [$memory_master getWidth]]
set memory_height [microns [$memory_master getHeight]]

set row_width [expr {[llength $memories] * $memory_width + ([llength $memory_groups] - 1) * $memory_gap}]
set x [snap_down [expr {($die_width - $row_width) / 2}] $site_width]
set core_top [microns [[$block getCoreArea] yMax]]
set memory_y [snap_down [expr {$core_top - $memory_height}] 0.048]
set index 0
foreach size $memory_groups {
  foreach orient [lrange {R0 MY} 0 [expr {$size - 1}]] {
    set name [lindex $memories $index]
    place_macro -macro_name $name -location [list $x $memory_y] -orientation $orient -exact
    set x [expr {$x + $memory_width}]
    incr index
  }
  set x [snap_up [expr {$x + $memory_gap}] $site_width]
}

# Halos
proc set_halo {inst width} {
  set halo [expr {round($width * $::dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}
set_halo $receiver $macro_halo
foreach name $lanes {
  set_halo [$block findInst $name] $lane_halo
}
foreach name $memories {
  set_halo [$block findInst $name] $memory_halo
}

# Pins
# Every signal pin stands where release 1.1 put it (flow/xtc_cluster.pins.def), which the chip's
# floorplan takes as the cluster's abstract.
source flow/pin_plan.tcl

# Taps
# The end caps are tap cells too, so the short rows in the channels and between memories keep
# their taps.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Placement blockages
# Top cells stay in the strip. Global placement sees the channels and the margins beside the lanes
# closed, and the placement stage opens them to the buffers of repair and, later, of the clock tree.
# The lanes end inside a row, and a blockage that ended with them left that row's channel ends
# open to the strip's logic, so the blockages reach the top of that row.
set blockage_top $lanes_top
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_bottom [expr {double([$row_box yMin]) / $dbu}]
  set row_top [expr {double([$row_box yMax]) / $dbu}]
  if {$row_bottom < $lanes_top && $row_top > $blockage_top} {
    set blockage_top $row_top
  }
}
puts [format "blockages: up to %.3f um, the lanes end at %.3f um" $blockage_top $lanes_top]
foreach channel $channels {
  create_blockage -region [lreplace $channel 3 3 $blockage_top]
}
create_blockage -region [list 0 $lane_y [lindex $lane_boxes 0 0] $blockage_top]
create_blockage -region [list [lindex $lane_boxes end 2] $lane_y $die_width $blockage_top]

# Power grid
source flow/xtc_cluster.pdn.tcl

# Scan flops
source flow/scan_swap.tcl

# Clock mux
# The func/shift mux of clk takes u_rx/clk_out at the middle of the macro's north edge, so it
# stands at the foot of the central channel, just above the halo, where the tree starts.
set root [$receiver findITerm clk_out]
set muxes {}
foreach load [[$root getNet] getITerms] {
  if {[$load getInst] ne $receiver} {
    lappend muxes [$load getInst]
  }
}
set muxes [lsort -unique $muxes]
if {[llength $muxes] != 1} {
  error "u_rx/clk_out drives [llength $muxes] cells, where the clock mux alone is expected"
}
set mux [lindex $muxes 0]
set root_box [$root getBBox]
set root_x [microns [expr {([$root_box xMin] + [$root_box xMax]) / 2}]]
set foot {}
foreach candidate [$block getRows] {
  set box [$candidate getBBox]
  if {[microns [$box xMin]] > $root_x || [microns [$box xMax]] < $root_x} continue
  if {$foot eq {} || [$box yMin] < [[$foot getBBox] yMin]} {
    set foot $candidate
  }
}
if {$foot eq {}} {
  error "no channel row stands over u_rx/clk_out"
}
set box [$foot getBBox]
set site [expr {round($site_width * $dbu)}]
set x [expr {([$box xMin] + [$box xMax] - [[$mux getMaster] getWidth]) / 2}]
set x [expr {[$box xMin] + $site * (($x - [$box xMin]) / $site)}]
$mux setOrient [$foot getOrient]
$mux setLocation $x [$box yMin]
$mux setPlacementStatus FIRM
puts [format "clock mux: %s at %.3f %.3f um" [$mux getName] [microns $x] [microns [$box yMin]]]

# Save
report_design_area
write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
