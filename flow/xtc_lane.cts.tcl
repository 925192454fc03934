# Clock trees of the lane partition, and the repair of setup and hold behind them
source flow/xtc_lane.settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/xtc_lane.scenes.tcl
source flow/xtc_lane.insertion.tcl
source flow/xtc_lane.reports.tcl
source flow/scan_hold.tcl
read_db $::env(RESULTS_DIR)/placed.odb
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

# H-tree from the middle of a region down to the taps
# Each branch drives a buffer in the middle of each half of its region, splitting the longer
# side, until a region is no larger than clock_region_size on either side. Equal halves give
# equal wire to every tap.
proc build_branch {name input box} {
  global clock_trunk_cell clock_tap_cell clock_region_size clock_taps trunk_nets
  lassign $box x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  lappend trunk_nets $input
  if {max($width, $height) <= $clock_region_size} {
    lappend clock_taps [list [add_clock_cell $name $clock_tap_cell $input $x $y] $x $y]
    return
  }
  set output [add_clock_cell $name $clock_trunk_cell $input $x $y]
  if {$width > $height} {
    build_branch ${name}_0 $output [list $x0 $y0 $x $y1]
    build_branch ${name}_1 $output [list $x $y0 $x1 $y1]
  } else {
    build_branch ${name}_0 $output [list $x0 $y0 $x1 $y]
    build_branch ${name}_1 $output [list $x0 $y $x1 $y1]
  }
}

# The tap whose region holds a point in microns
proc nearest_tap {x y} {
  global clock_taps
  set nearest ""
  set distance 1e9
  foreach tap $clock_taps {
    lassign $tap net tap_x tap_y
    set d [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $net
    }
  }
  return $nearest
}

# Register clock trunk
# A buffer just inside the clk pin drives the wire to the middle of the core, where the H-tree
# starts.
set clock_net [$block findNet clk]
set sinks [$clock_net getITerms]
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set trunk_nets {}
set clock_taps {}
set root [add_clock_cell clk_root $clock_trunk_cell $clock_net $pin_x [expr {[lindex $core_box 1] + 0.5}]]
build_branch clk_trunk $root $core_box
set tap_location {}
foreach tap $clock_taps {
  dict set tap_location [[lindex $tap 0] getName] [lrange $tap 1 2]
}
puts "clock trunk: [llength $clock_taps] taps"

# Every sink goes to the tap of its region, clock gates and memories included
foreach sink $sinks {
  set tap [nearest_tap {*}[iterm_location $sink]]
  $sink disconnect
  $sink connect $tap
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
# A gate's registers can spread over several regions, and a single gate would then need a tree
# of its own, deeper than the taps' trees. Each region that holds at least clock_gate_min_sinks of
# them gets its own copy of the gate, fed by the region's tap and placed among its registers, and
# a region with more than clock_gate_max_sinks gets several. Fewer than the least go with the
# nearest region that has a copy.
# Spare clock gates drive nothing and stay out.
set gated_nets {}
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]] || [string match $spare_prefix* [$gate getName]]} continue
  set groups {}
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      dict lappend groups [nearest_tap {*}[iterm_location $sink]] $sink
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

# Ring clock root
set ring_net [$block findNet ring_clk]
set ring_sinks [$ring_net getITerms]
set pin_box [[$block findBTerm ring_clk] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set ring_root [add_clock_cell ring_clk_root $clock_trunk_cell $ring_net [expr {[lindex $core_box 0] + 0.5}] $pin_y]
foreach sink $ring_sinks {
  $sink disconnect
  $sink connect $ring_root
}

# Trunk wiring
# The trunk's nets get twice the width and spacing and stay on M4 and M5, which the estimates
# take for the tree.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [concat $trunk_nets [list $ring_root]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  keep_net_on_layers [$net getName] $clock_trunk_layers
}
global_connect
detailed_placement

# Leaf trees
# The gated branches are built first. The taps' trees are then built around the gates, and take
# the delay behind each gate into account.
clock_tree_synthesis -clk_nets [lmap net $gated_nets { $net getName }] -buf_list $clock_buffers \
  {*}$clock_tree_options
set leaf_nets [concat [lmap tap $clock_taps { lindex $tap 0 }] [list $ring_root]]
clock_tree_synthesis -clk_nets [lmap net $leaf_nets { $net getName }] -buf_list $clock_buffers \
  {*}$clock_tree_options
detailed_placement

set clock_tree_built 1
read_modes
estimate_parasitics -placement
puts "leaf trees built\n[report_insertion func_ss]"

# Sinks behind a clock net, through buffers and gates
proc sinks_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master]} {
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

# Mean insertion of a clock at the sinks behind a net, at SS in func
proc branch_mean {net clock} {
  set values {}
  foreach pin [sinks_behind $net] {
    set latency [sink_latency [get_pins [string map {\\ ""} $pin]] $clock func_ss]
    if {$latency ne ""} {
      lappend values $latency
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Puts one delay cell in front of the cell that drives a net
proc add_delay_cell {net name} {
  global dbu clock_delay_cell
  set driver [[$net getFirstOutput] getInst]
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins "[$driver getName]/A"] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
}

# Brings the sinks behind a net as near to a target as one of the driver's sizes, or a delay cell
# in front of it, can. Each try is timed, and the best is kept.
proc balance_branch {net clock target} {
  global db clock_tap_sizes clock_delay_limit clock_balance_tolerance
  set driver [[$net getFirstOutput] getInst]
  for {set step 0} {1} {incr step} {
    set best [[$driver getMaster] getName]
    set error [expr {abs($target - [branch_mean $net $clock])}]
    foreach size $clock_tap_sizes {
      $driver swapMaster [$db findMaster $size]
      set trial [expr {abs($target - [branch_mean $net $clock])}]
      if {$trial < $error} {
        set best $size
        set error $trial
      }
    }
    $driver swapMaster [$db findMaster $best]
    if {$target - [branch_mean $net $clock] <= $clock_balance_tolerance || $step == $clock_delay_limit} {
      return [list $best $step]
    }
    add_delay_cell $net "[$driver getName]_delay$step"
    estimate_parasitics -placement
  }
}

# Balance of the taps
# The taps' trees differ by a level or a gate. Each earlier tap is slowed towards the latest by
# its own size, and by delay cells in front of it where that is not enough.
set means {}
foreach tap $clock_taps {
  set net [lindex $tap 0]
  dict set means [$net getName] [branch_mean $net clk]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
dict for {name mean} $means {
  lassign [balance_branch [$block findNet $name] clk $target] size delays
  puts [format "tap %s: %.1f ps, now %s with %d delay cells" $name $mean $size $delays]
}

# Ring clock to the register clock's insertion
# In shift both trees carry scan_clk, and chains pass between them, so the ring clock's sinks
# must see the edge when the register clock's do.
set values [dict values [clock_sink_latencies clk func_ss]]
set target [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set ring_mean [branch_mean $ring_root ring_clk]
lassign [balance_branch $ring_root ring_clk $target] size delays
puts [format "ring clock: %.1f ps against %.1f ps, now %s with %d delay cells" $ring_mean $target $size $delays]
detailed_placement
estimate_parasitics -placement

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
# The hold margin covers the few picoseconds that flat timing of the cluster finds worse inside
# the lane than the lane alone. The kit's delay cells serve the scan inputs alone.
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
set scan_delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
unset_dont_use $scan_delay_cells
puts "scan hold: [repair_scan_hold $hold_margin] delay cells on scan inputs"
set_dont_use $scan_delay_cells
repair_hold $hold_margin
detailed_placement

# Checks
check_placement
estimate_parasitics -placement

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
