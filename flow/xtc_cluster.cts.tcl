# Clock trees of the cluster, balanced with the lanes' own insertion, and the repair of setup and hold behind them
source flow/xtc_cluster.settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/xtc_cluster.scenes.tcl
source flow/xtc_cluster.insertion.tcl
source flow/xtc_lane.reports.tcl
source flow/scan_hold.tcl
read_db $::env(RESULTS_DIR)/placed.odb

# The constraints are read afresh, so the placement's estimated insertion is gone from here on.
read_modes
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use_cells
set_thread_count $::env(LAYOUT_THREADS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set core_box [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]

# New clock cell centered on a point in microns, on the site grid, driving a new clock net
proc add_clock_cell {name cell input x y} {
  global db block dbu site_width row_height
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  set master [$inst getMaster]
  $inst setLocation [expr {$site_width * round(($x * $dbu - [$master getWidth] / 2.0) / $site_width)}] \
    [expr {$row_height * round(($y * $dbu - [$master getHeight] / 2.0) / $row_height)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

proc iterm_location {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# H-tree from the middle of a region down to the taps
# Each branch drives a buffer in the middle of each half of its region, splitting the longer
# side, until a region is no larger than the tap size on either side.
proc build_branch {name input box size} {
  global clock_trunk_cell clock_tap_cell clock_taps trunk_nets
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  lappend trunk_nets $input
  if {max($x1 - $x0, $y1 - $y0) <= $size} {
    lappend clock_taps [list [add_clock_cell $name $clock_tap_cell $input $x $y] $x $y]
    return
  }
  set output [add_clock_cell $name $clock_trunk_cell $input $x $y]
  if {$x1 - $x0 > $y1 - $y0} {
    build_branch ${name}_0 $output [list $x0 $y0 $x $y1] $size
    build_branch ${name}_1 $output [list $x $y0 $x1 $y1] $size
  } else {
    build_branch ${name}_0 $output [list $x0 $y0 $x1 $y] $size
    build_branch ${name}_1 $output [list $x0 $y $x1 $y1] $size
  }
}

proc nearest_tap {taps x y} {
  set nearest ""
  set distance 1e9
  foreach tap $taps {
    lassign $tap net tap_x tap_y
    set d [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $net
    }
  }
  return $nearest
}

# The cell that a clock mux drives from the net of one of its inputs
proc mux_output {input_net} {
  foreach iterm [$input_net getITerms] {
    if {[$iterm isInputSignal]} {
      set mux [$iterm getInst]
      foreach output [$mux getITerms] {
        if {[$output isOutputSignal]} {
          return [list $mux [$output getNet]]
        }
      }
    }
  }
  error "no clock mux on [$input_net getName]"
}

# Strip, lanes and channels
set strip_bottom 0
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xtc_lane"} {
    lappend lanes $inst
    set strip_bottom [expr {max($strip_bottom, [microns [[$inst getBBox] yMax]])}]
  }
}
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
set strip_box [list [lindex $core_box 0] [expr {$strip_bottom + $lane_halo}] {*}[lrange $core_box 2 3]]
set channels {}
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
  lappend channels [expr {([microns [[$west getBBox] xMax]] + [microns [[$east getBBox] xMin]]) / 2.0}]
}

proc nearest_channel {x} {
  set best [lindex $::channels 0]
  foreach channel $::channels {
    if {abs($channel - $x) < abs($best - $x)} {
      set best $channel
    }
  }
  return $best
}

# Register clock root
# The mux sits in the central channel just above the halo. A buffer beside it drives the lanes'
# clk pins, on the south edge, and the trunk up the central channel to the strip.
lassign [mux_output [[[$block findInst u_rx] findITerm clk_out] getNet]] clock_mux clock_net
set sinks [lmap iterm [$clock_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
lassign [iterm_location [$clock_mux findITerm Y]] mux_x mux_y
set clock_root [add_clock_cell clk_root $clock_trunk_cell $clock_net $mux_x [expr {$mux_y + 1.0}]]
foreach sink $sinks {
  $sink disconnect
}
set trunk_nets [list $clock_net $clock_root]

# Lane clock drivers, each at the foot of the channel nearest its lane's clk pin
set lane_drivers {}
foreach lane $lanes {
  set pin [$lane findITerm clk]
  lassign [iterm_location $pin] x y
  set net [add_clock_cell clk_[$lane getName] $clock_tap_cell $clock_root [nearest_channel $x] [expr {$y + 1.0}]]
  $pin connect $net
  lappend lane_drivers $net
}

# Trunk up the central channel, with a repeater halfway, and the H-tree over the strip
set clock_taps {}
set trunk [add_clock_cell clk_trunk $clock_trunk_cell $clock_root $mux_x \
  [expr {($mux_y + [lindex $strip_box 1]) / 2.0}]]
build_branch clk_strip $trunk $strip_box $clock_region_size
set strip_taps $clock_taps
puts "clock trunk: [llength $strip_taps] taps over the strip, [llength $lane_drivers] lane drivers"

# Every register, gate and memory goes to the tap of its region
foreach sink $sinks {
  if {[[[$sink getInst] getMaster] getName] eq "xtc_lane"} continue
  $sink connect [nearest_tap $strip_taps {*}[iterm_location $sink]]
}

# Ring clock root
# The ring's mux sits by the ring_clk port on the west edge. A buffer beside it drives an H-tree
# of four taps over the strip and a spine to the lanes' ring_clk pins.
# The port reaches the mux through a buffer of its own, as every switching port must.
set ring_port_net [$block findNet ring_clk]
set ring_port_pins [lmap iterm [$ring_port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
lassign [iterm_location [lindex $ring_port_pins 0]] port_x port_y
set ring_port_out [add_clock_cell ring_clk_port $clock_tap_cell $ring_port_net \
  [expr {max($port_x - 1.5, [lindex $core_box 0] + 1.0)}] $port_y]
foreach pin $ring_port_pins {
  $pin disconnect
  $pin connect $ring_port_out
}
lassign [mux_output $ring_port_out] ring_mux ring_net
set ring_sinks [lmap iterm [$ring_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
lassign [iterm_location [$ring_mux findITerm Y]] mux_x mux_y
set ring_root [add_clock_cell ring_clk_root $clock_trunk_cell $ring_net [expr {$mux_x + 1.0}] $mux_y]
foreach sink $ring_sinks {
  $sink disconnect
}
lappend trunk_nets $ring_port_net $ring_port_out $ring_net $ring_root

set clock_taps {}
build_branch ring_clk_strip $ring_root $strip_box $ring_region_size
set ring_taps $clock_taps

# Lane ring drivers
# Each lane's ring_clk pin sits on its west edge, in a channel. A spine of buffers, one in each
# channel, carries the ring clock from the root eastward, and a driver beside each pin hangs on it.
set spine $ring_root
set ring_lane_drivers {}
foreach lane $lanes {
  set pin [$lane findITerm ring_clk]
  lassign [iterm_location $pin] x y
  set x [expr {max($x - 4.5, [lindex $core_box 0] + 1.0)}]
  if {$lane ne [lindex $lanes 0]} {
    set spine [add_clock_cell ring_clk_spine_[$lane getName] $clock_trunk_cell $spine $x [expr {$y + 3.0}]]
  }
  set net [add_clock_cell ring_clk_[$lane getName] $clock_tap_cell $spine $x $y]
  $pin connect $net
  lappend ring_lane_drivers $net
}
foreach sink $ring_sinks {
  if {[[[$sink getInst] getMaster] getName] eq "xtc_lane"} continue
  $sink connect [nearest_tap $ring_taps {*}[iterm_location $sink]]
}

# Lanes' ring_clk pins in shift
# In shift the two trees part at the scan_clk buffer and run about 350 ps apart to each lane's two
# pins, where sign-off's 5% derates took about 35 ps of hold from the paths between the lane's two
# trees (run r4). Each lane's ring_clk pin therefore takes scan_clk from the lane's own clk driver,
# through a mux selected by test_mode, and the clk pin gets a buffer that matches the mux. In func
# the mux passes the ring tree, so the pin's function is the ring mux's.
set lane_clk_pins {}
set lane_shift_muxes {}
foreach lane $lanes clk_net $lane_drivers ring_net $ring_lane_drivers {
  set name [$lane getName]
  set clk_pin [$lane findITerm clk]
  lassign [iterm_location [$clk_net getFirstOutput]] x y
  $clk_pin disconnect
  set pin_net [add_clock_cell clk_pin_$name $clock_tap_cell $clk_net [expr {$x + 1.5}] [expr {$y + 1.5}]]
  $clk_pin connect $pin_net
  lappend lane_clk_pins $pin_net

  set ring_pin [$lane findITerm ring_clk]
  lassign [iterm_location [$ring_net getFirstOutput]] x y
  set mux [odb::dbInst_create $block [$db findMaster $shift_mux_cell] ring_clk_shift_$name]
  set master [$mux getMaster]
  $mux setLocation [expr {$site_width * round((($x + 1.0) * $dbu - [$master getWidth] / 2.0) / $site_width)}] \
    [expr {$row_height * round((($y - 2.0) * $dbu - [$master getHeight] / 2.0) / $row_height)}]
  $mux setPlacementStatus PLACED
  set mux_net [odb::dbNet_create $block ring_clk_shift_${name}_out]
  $mux_net setSigType CLOCK
  # Each mux takes test_mode from its own lane's pin, and an inverter beside it, so that no select
  # net crosses the die.
  set shift_select [[$lane findITerm test_mode] getNet]
  set inverter [odb::dbInst_create $block [$db findMaster $shift_inverter_cell] ring_clk_shift_select_$name]
  $inverter setLocation {*}[$mux getLocation]
  $inverter setPlacementStatus PLACED
  set shift_select_n [odb::dbNet_create $block ring_clk_shift_select_${name}_out]
  [$inverter findITerm A] connect $shift_select
  [$inverter findITerm Y] connect $shift_select_n
  foreach {pin net} [list A1 $clk_net A2 $shift_select B1 $ring_net B2 $shift_select_n Y $mux_net] {
    [$mux findITerm $pin] connect $net
  }
  $ring_pin disconnect
  $ring_pin connect $mux_net
  lappend lane_shift_muxes $mux
}
puts "ring clock: [llength $ring_taps] taps over the strip, [llength $ring_lane_drivers] lane drivers"
set tap_location {}
foreach tap [concat $strip_taps $ring_taps] {
  dict set tap_location [[lindex $tap 0] getName] [lrange $tap 1 2]
}

# Sinks split at the median of their longer extent until no part holds more than a count
proc split_sinks {members limit} {
  if {[llength $members] <= $limit} {
    return [list $members]
  }
  set points [lmap sink $members { list $sink {*}[iterm_location $sink] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -real -index $index $points] { lindex $point 0 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $limit] [split_sinks [lrange $sorted $half end] $limit]]
}

# Clock gates by region
# The search's gate drives about 900 registers along the strip, and the ring's bank gate about 160.
# Each tap region that holds at least clock_gate_min_sinks of a gate's registers gets its own copy
# of the gate, fed by the tap, so that no gated branch is deeper than the taps' own trees.
set gated_nets {}
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} continue
  set clock_pin_net [[$gate findITerm CLK] getNet]
  if {$clock_pin_net in [lmap tap $strip_taps { lindex $tap 0 }]} {
    set taps $strip_taps
  } elseif {$clock_pin_net in [lmap tap $ring_taps { lindex $tap 0 }]} {
    set taps $ring_taps
  } else {
    continue
  }
  set groups {}
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      dict lappend groups [nearest_tap $taps {*}[iterm_location $sink]] $sink
    }
  }
  set order [lsort -integer -decreasing -index 1 [lmap {tap members} $groups { list $tap [llength $members] }]]
  set kept [list [lindex $order 0 0]]
  foreach item [lrange $order 1 end] {
    if {[lindex $item 1] >= $clock_gate_min_sinks} {
      lappend kept [lindex $item 0]
    }
  }
  dict for {tap members} $groups {
    if {$tap in $kept} continue
    lassign [dict get $tap_location [$tap getName]] x y
    set nearest [lindex $kept 0]
    set distance 1e9
    foreach other $kept {
      lassign [dict get $tap_location [$other getName]] other_x other_y
      set d [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$d < $distance} {
        set distance $d
        set nearest $other
      }
    }
    dict lappend groups $nearest {*}$members
    dict unset groups $tap
  }

  set copy 0
  foreach tap $kept {
    foreach members [split_sinks [dict get $groups $tap] $clock_gate_max_sinks] {
      if {$copy == 0} {
        set instance $gate
        set output [[$gate findITerm GCLK] getNet]
      } else {
        set instance [odb::dbInst_create $block $master "[$gate getName]_copy$copy"]
        foreach pin {ENA SE} {
          [$instance findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set output [odb::dbNet_create $block "[$gate getName]_copy${copy}_clk"]
        $output setSigType CLOCK
        [$instance findITerm GCLK] connect $output
      }
      foreach sink $members {
        $sink disconnect
        $sink connect $output
      }
      set clock_pin [$instance findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $tap
      set xs [lmap sink $members { lindex [iterm_location $sink] 0 }]
      set ys [lmap sink $members { lindex [iterm_location $sink] 1 }]
      $instance setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] * $dbu)}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] * $dbu)}]
      $instance setPlacementStatus PLACED
      lappend gated_nets $output
      incr copy
    }
  }
  puts "clock gate [$gate getName]: $copy copies"
}

# Scan clock to both muxes
# scan_clk enters low on the west edge, where no rows are free. Its buffer stands at the foot of
# the first channel, drives the register clock's mux along the halo line, and reaches the ring's
# mux through two repeaters up that channel and along the strip.
set scan_net [$block findNet scan_clk]
set scan_pins [lmap iterm [$scan_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set foot_y [expr {[lindex $core_box 1] + 1.0}]
set scan_root [add_clock_cell scan_clk_root $clock_trunk_cell $scan_net [lindex $channels 0] $foot_y]
set scan_up [add_clock_cell scan_clk_up $clock_trunk_cell $scan_root [lindex $channels 0] \
  [expr {($foot_y + [lindex $strip_box 1]) / 2.0}]]
set scan_strip [add_clock_cell scan_clk_strip $clock_trunk_cell $scan_up [lindex $channels 0] \
  [expr {[lindex $strip_box 1] + 1.0}]]
lassign [iterm_location [$clock_mux findITerm Y]] clock_mux_x clock_mux_y
set scan_register [add_clock_cell scan_clk_register $clock_tap_cell $scan_root $clock_mux_x $clock_mux_y]
foreach pin $scan_pins {
  $pin disconnect
  $pin connect [expr {[$pin getInst] eq $ring_mux ? $scan_strip : $scan_register}]
}
lappend trunk_nets $scan_net $scan_root $scan_up $scan_strip $scan_register

# Trunk wiring
# The trunk's nets get twice the width and spacing and stay on M4 and M5, which the estimates
# take for the tree. The nets into the lanes' clock pins keep the default rule, because the pins
# sit in the crowded foot and sides of the channels.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [lsort -unique $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  keep_net_on_layers [$net getName] $clock_trunk_layers
}
global_connect
detailed_placement

# Leaf trees
# The gated branches are built first. The taps' trees are then built around the gates, and take
# the delay behind each gate into account.
if {[llength $gated_nets]} {
  clock_tree_synthesis -clk_nets [lmap net $gated_nets { $net getName }] -buf_list $clock_buffers \
    {*}$clock_tree_options
}
set leaf_nets [lmap tap [concat $strip_taps $ring_taps] { lindex $tap 0 }]
clock_tree_synthesis -clk_nets [lmap net $leaf_nets { $net getName }] -buf_list $clock_buffers \
  {*}$clock_tree_options
detailed_placement

# Falling-edge sample registers
# Their half-cycle paths into the history's fill count missed setup by 19 ps at SS in sign-off
# (run r3). They take the clock one level up the tree, about 25 ps earlier, which their capture of
# the macro's samples can give.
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
  incr moved_registers
}
puts "$moved_registers falling-edge registers one clock level up"


set clock_tree_built 1
read_modes
estimate_parasitics -placement
puts "leaf trees built\n[report_insertion {func_ss capture_ss}]"

# Global routes for the balance
# Placement estimates put the strip's trees about 45 ps earlier than global routes do, which take
# the real layers, the trunks without their wide rule where the strip is crowded, and the detours
# round the memories. The branches are therefore balanced on global routes, and every cell added
# on the way is routed before it is timed.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layers adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route
estimate_parasitics -global_routing
global_route -start_incremental
puts "on global routes\n[report_insertion {func_ss capture_ss}]"

proc update_estimates {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# Sinks behind a clock net, through buffers and gates
proc sinks_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master] || [string match ring_clk_shift_u_lane* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sinks_behind [$output getNet]]
        }
      }
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

# Mean insertion of a clock at the sinks behind a net, lanes with their own insertion
proc branch_mean {net clock scene} {
  set values {}
  foreach pin [sinks_behind $net] {
    set latency [sink_latency [get_pins [string map {\\ ""} $pin]] $clock $scene]
    if {$latency ne ""} {
      lappend values $latency
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc branch_mean_of {clock scene net} {
  branch_mean $net $clock $scene
}

# Puts one delay cell in front of the cell that drives a net
proc add_delay_cell {net name} {
  global dbu clock_delay_cell
  set driver [[$net getFirstOutput] getInst]
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set input [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
  insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins "[$driver getName]/[[$input getMTerm] getName]"] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
}

# Brings the sinks behind a net as near to a target as one of the driver's sizes, or delay cells
# in front of it, can. Each try is timed, and the best is kept. With a second scene and target the
# size is chosen on the sum of both errors, so that a branch slowed by a weak driver at SS does not
# come out early at FF.
proc balance_branch {net clock scene target {measure ""} {fast_scene ""} {fast_target 0}} {
  global db clock_tap_sizes clock_delay_limit clock_balance_tolerance
  if {$measure eq ""} {
    set measure [list branch_mean_of $clock $scene]
  }
  set driver [[$net getFirstOutput] getInst]
  for {set step 0} {1} {incr step} {
    set best [[$driver getMaster] getName]
    set error [balance_error $net $measure $target $clock $fast_scene $fast_target]
    foreach size $clock_tap_sizes {
      $driver swapMaster [$db findMaster $size]
      set trial [balance_error $net $measure $target $clock $fast_scene $fast_target]
      if {$trial < $error} {
        set best $size
        set error $trial
      }
    }
    $driver swapMaster [$db findMaster $best]
    if {$target - [{*}$measure $net] <= $clock_balance_tolerance || $step == $clock_delay_limit} {
      return [list $best $step]
    }
    add_delay_cell $net "[$driver getName]_delay$step"
    update_estimates
  }
}

proc balance_error {net measure target clock fast_scene fast_target} {
  set error [expr {abs($target - [{*}$measure $net])}]
  if {$fast_scene ne ""} {
    set error [expr {$error + abs($fast_target - [branch_mean $net $clock $fast_scene])}]
  }
  return $error
}

# Delay cells in front of a root until the mean of every sink behind it reaches a target
proc delay_root {net clock scene target} {
  global clock_root_delay_limit
  for {set count 0} {$count < $clock_root_delay_limit} {incr count} {
    if {[branch_mean $net $clock $scene] >= $target} break
    add_delay_cell $net "[[[$net getFirstOutput] getInst] getName]_delay$count"
    update_estimates
  }
  return $count
}

# Lanes' two pins in shift
# Each lane's clk pin buffer is brought to the arrival of its ring_clk pin in shift, before the
# register clock's balance, which moves both pins of a lane together.
proc lane_pin_arrival {lane pin} {
  pin_arrival [get_pins [$lane getName]/$pin] scan_clk capture_ss
}
proc clk_pin_arrival {lane net} {
  lane_pin_arrival $lane clk
}
foreach lane $lanes net $lane_clk_pins mux $lane_shift_muxes {
  set before [expr {[lane_pin_arrival $lane ring_clk] - [lane_pin_arrival $lane clk]}]
  set count 0
  while {[lane_pin_arrival $lane ring_clk] - [lane_pin_arrival $lane clk] < -$clock_balance_tolerance
         && $count < $clock_delay_limit} {
    set input [get_pins [$mux getName]/A1]
    insert_buffer -buffer_cell $clock_delay_cell -load_pins $input \
      -location [iterm_location [$mux findITerm A1]] -buffer_name [$mux getName]_delay$count \
      -net_name [$mux getName]_delay${count}_net
    update_estimates
    incr count
  }
  lassign [balance_branch $net scan_clk capture_ss [lane_pin_arrival $lane ring_clk] [list clk_pin_arrival $lane]] size delays
  puts [format "lane %s in shift: ring_clk pin %.1f ps from clk pin, now %.1f ps, clk pin buffer %s with %d delay cells, %d at the mux" \
    [$lane getName] $before [expr {[lane_pin_arrival $lane ring_clk] - [lane_pin_arrival $lane clk]}] $size $delays $count]
}
# Balance of the register clock
# The taps and the lane drivers are first brought to the latest of them, the lanes counted with
# their own insertion. The lanes' clk pins go a little later still, for the crossbar's paths into
# the lanes, which cross the strip, where the lanes' outputs to the strip have time to spare.
# Delay cells in front of the root then move the whole tree into the window.
# Sizes are chosen at SS and FF together. In run r21 a tap slowed at SS by a weak driver clocked
# the PCS registers 58 ps ahead of the reference register at FF on global routes, and hold repair
# then padded their output ports.
set branches [concat [lmap tap $strip_taps { lindex $tap 0 }] $lane_drivers]
set means {}
set fast_means {}
foreach net $branches {
  dict set means [$net getName] [branch_mean $net clk func_ss]
  dict set fast_means [$net getName] [branch_mean $net clk func_ff]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
set fast_latest [tcl::mathfunc::max {*}[dict values $fast_means]]
set fast_lane_delay [expr {$lane_clock_delay * $fast_latest / $latest}]
set lane_driver_names [lmap net $lane_drivers { $net getName }]
dict for {name mean} $means {
  set target [expr {$name in $lane_driver_names ? $latest + $lane_clock_delay : $latest}]
  set fast_target [expr {$name in $lane_driver_names ? $fast_latest + $fast_lane_delay : $fast_latest}]
  lassign [balance_branch [$block findNet $name] clk func_ss $target "" func_ff $fast_target] size delays
  puts [format "clk branch %s: %.1f ps, now %s with %d delay cells, %.1f ps at SS and %.1f ps at FF" $name $mean \
    $size $delays [branch_mean [$block findNet $name] clk func_ss] [branch_mean [$block findNet $name] clk func_ff]]
}
set count [delay_root $clock_root clk func_ss $clock_target]
puts [format "clk root: %d delay cells, mean %.1f ps" $count [branch_mean $clock_root clk func_ss]]

# Balance of the ring clock
# In func the lane branches are brought to the latest of them, the lanes counted with their own
# insertion, and the strip's taps only to within ring_tap_allowance of it, which keeps the ring's
# skew within the specification's 100 ps. Taps padded all the way ended about 100 ps after the top's
# clk taps in shift, and hold repair then filled the top's clk-to-ring crossings past their 888 ps
# bound in func.
set ring_lane_names [lmap net $ring_lane_drivers { $net getName }]
set branches [concat [lmap tap $ring_taps { lindex $tap 0 }] $ring_lane_drivers]
set means {}
foreach net $branches {
  dict set means [$net getName] [branch_mean $net ring_clk func_ss]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
dict for {name mean} $means {
  set target [expr {$name in $ring_lane_names ? $latest : $latest - $ring_tap_allowance}]
  lassign [balance_branch [$block findNet $name] ring_clk func_ss $target] size delays
  puts [format "ring branch %s: %.1f ps, target %.1f ps, now %s with %d delay cells" $name $mean $target $size $delays]
}

# The top's two trees in shift
# The top's ring taps ended about 100 ps after its clk taps in shift, behind the ring mux's scan
# repeaters and the func balance with the lanes' ring branches. Bringing the means together took 24
# delay cells in front of the register mux's scan buffer, which added about 130 ps to every shift
# path's insertion and, without reconvergence credit, about 13 ps of hold to every shift path. The
# top's paths between its two trees are whole in the flow's and sign-off's timing, so hold repair
# covers them, and the means are only reported.
proc top_shift_means {} {
  global strip_taps ring_taps
  set clk [lmap tap $strip_taps { branch_mean [lindex $tap 0] scan_clk capture_ss }]
  set ring [lmap tap $ring_taps { branch_mean [lindex $tap 0] scan_clk capture_ss }]
  list [expr {[tcl::mathop::+ {*}$clk] / [llength $clk]}] [expr {[tcl::mathop::+ {*}$ring] / [llength $ring]}]
}
lassign [top_shift_means] clk_mean ring_mean
puts [format "top in shift: clk registers %.1f ps, ring registers %.1f ps" $clk_mean $ring_mean]
sta::set_cmd_scene [lindex [sta::scenes] 0]
global_route -end_incremental
detailed_placement
global_route
estimate_parasitics -global_routing

# Clock reports
set report_dir $::env(REPORTS_DIR)
set out [open $report_dir/cts_insertion.txt w]
puts $out [report_insertion]
close $out
report_clock_skew -digits 1 > $report_dir/cts_skew.txt
report_clock_skew -hold -digits 1 >> $report_dir/cts_skew.txt

# Scan chains in tree order
source flow/scan_order.tcl

# Setup and hold repair at both corners in both modes
# Slew and load are repaired on placement estimates, timing on global routes.
estimate_parasitics -placement
repair_design
detailed_placement
global_route
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
unset_dont_use [get_lib_cells $delay_cells]
puts "scan hold: [repair_scan_hold $hold_margin] delay cells on scan inputs"
repair_hold $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $delay_cells]
detailed_placement
global_route -end_incremental

# Checks
check_placement
estimate_parasitics -global_routing

# Reports
report_scenes $report_dir/cts_slack.txt
set out [open $report_dir/cts_insertion.txt a]
puts $out "\nafter repair\n[report_insertion]"
close $out
report_design_area > $report_dir/cts_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report_dir/cts_paths.txt

# Save
write_db $::env(RESULTS_DIR)/cts.odb
