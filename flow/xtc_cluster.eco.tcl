# Timing ECO on the routed cluster, ahead of fill
source flow/xtc_cluster.settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/xtc_cluster.scenes.tcl
source flow/xtc_cluster.insertion.tcl
source flow/xtc_lane.reports.tcl
source flow/share_ties.tcl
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

# Capture clocks of the falling-edge registers' half-cycle paths
# The sample registers launch on the falling edge into the crosstalk search and the history half a
# cycle later. Placement and global-route estimates put the strip's tree about 30 ps later than the
# extracted wires do, so these paths can only be judged here (run r5: -28.8 ps at SS after routing,
# where the tree stage had read them met; -79.5 ps on run r7's placement). The launch can't come
# earlier: the registers already sit one level up the tree, the earliest clk pins of all. Each leaf
# buffer that clocks a capture register of a failing path therefore takes delay cells at its input,
# one at a time, while the paths launched from its own registers keep the margin and its registers
# stay within 90 ps of the earliest clk pin, inside the 100 ps skew limit, and under 440 ps, short
# of the 452 ps that the sample capture's hold allows.
set clock_eco_target 10.0
set clock_eco_limit 6
set clock_eco_skew 90.0
set clock_eco_ceiling 440.0
global_route -start_incremental
proc falling_launch_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend cells [get_cells [string map {\\ {}} [$inst getName]]]
    }
  }
  return $cells
}
proc worst_setup {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -path_delay max -scenes func_ss -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc leaf_sink_cells {leaf} {
  set cells {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend cells [get_cells [string map {\\ {}} [[$iterm getInst] getName]]]
    }
  }
  return $cells
}
proc leaf_latest {leaf} {
  set latest 0.0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    set latency [sink_latency $pin clk func_ss]
    if {$latency ne "" && $latency > $latest} {
      set latest $latency
    }
  }
  return $latest
}
set falling [falling_launch_cells]
# Port registers keep their insertion, since sign-off holds them within 5% of the period of the
# mean (a leaf delayed past it read 52.9 ps at a PCS register, run r8). A port register is one
# whose data reaches a port, or comes from one, through logic alone.
proc is_port_register {inst} {
  set name [string map {\\ {}} [$inst getName]]
  set outputs [get_pins -quiet $name/Q*]
  if {[llength $outputs]} {
    foreach pin [get_fanout -from $outputs -endpoints_only] {
      if {[get_property $pin is_port]} {
        return 1
      }
    }
  }
  set inputs [get_pins -quiet $name/D]
  if {[llength $inputs]} {
    foreach pin [get_fanin -to $inputs -startpoints_only] {
      if {[get_property $pin is_port]} {
        return 1
      }
    }
  }
  return 0
}
proc holds_port_register {leaf} {
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_port_register [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}
set insertions [dict values [clock_sink_latencies clk func_ss]]
set latest_insertion [expr {min([tcl::mathfunc::min {*}$insertions] + $clock_eco_skew, $clock_eco_ceiling)}]
# A unit is a leaf buffer whose loads are all clock sinks, or, where a capture's clock pins share
# their net with the tree's own buffers, those pins alone, which then get a delay cell of their own.
proc sinks_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|ICG|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
set units {}
foreach path [find_timing_paths -from $falling -path_delay max -scenes func_ss -slack_max $clock_eco_target \
                -group_path_count 1000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  set capture [$block findInst [get_full_name [get_property $endpoint instance]]]
  # A clock gate's enable check moves its whole branch, so the gates are left to the repair.
  if {$capture eq "NULL" || [string match ICG* [[$capture getMaster] getName]]} continue
  # A memory captures its read inputs on rclk and its write inputs on wclk.
  set port [get_property $endpoint lib_pin_name]
  set clock_port [expr {[string match fakeregfile* [[$capture getMaster] getName]] ? ([string match r* $port] ? "rclk" : "wclk") : "CLK"}]
  foreach iterm [$capture getITerms] {
    if {[[$iterm getMTerm] getName] ne $clock_port || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[string match BUF* [[$driver getMaster] getName]] && [sinks_only $net]} {
      dict set units [$driver getName] [list leaf $driver]
    } else {
      dict lappend units "[$capture getName] on [$net getName]" $iterm
    }
  }
}
set clock_delay_cells 0
set changed_nets {}
dict for {name unit} $units {
  if {[lindex $unit 0] eq "leaf"} {
    set leaf [lindex $unit 1]
  } else {
    # The capture's own pins take one delay cell first, which then stands as their leaf.
    if {[is_port_register [[lindex $unit 0] getInst]]} {
      puts "eco: $name is a port register and keeps its insertion"
      continue
    }
    set pins [lmap iterm [lsort -unique [lrange $unit 0 end]] {
      get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }]
    set first [lindex $unit 0]
    lappend changed_nets [[$first getNet] getName]
    lassign [$first getAvgXY] found x y
    set buffer eco_clock_delay_$clock_delay_cells
    insert_buffer -buffer_cell $clock_delay_cell -load_pins $pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer -net_name ${buffer}_net
    incr clock_delay_cells
    set leaf [[[$first getNet] getFirstOutput] getInst]
    lappend changed_nets [[$first getNet] getName]
  }
  set leaf_name [$leaf getName]
  if {[holds_port_register $leaf]} {
    puts "eco: $name clocks a port register and keeps its insertion"
    continue
  }
  set sinks [leaf_sink_cells $leaf]
  set before ""
  for {set step 0} {$step < $clock_eco_limit} {incr step} {
    set into [worst_setup -from $falling -to $sinks]
    # A step that gains nothing shows that the worst path into these sinks is captured elsewhere.
    if {$before ne "" && $into < $before + 3.0} break
    set before $into
    set out [worst_setup -from $sinks]
    set latest [leaf_latest $leaf]
    puts [format "eco: %s: %.1f ps in from the falling edge, %.1f ps out, latest sink %.1f, bound %.1f ps" \
      $name $into $out $latest $latest_insertion]
    if {$into >= $clock_eco_target || $out < $clock_eco_target + 20.0 || $latest + 20.0 > $latest_insertion} break
    set input [$leaf findITerm A]
    lappend changed_nets [[$input getNet] getName]
    set buffer eco_clock_delay_$clock_delay_cells
    set box [$leaf getBBox]
    insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins "[string map {\\ {}} $leaf_name]/A"] \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      -buffer_name $buffer -net_name ${buffer}_net
    # insert_buffer may append a number to the names it is given, so the new net is read off the leaf.
    lappend changed_nets [[[$leaf findITerm A] getNet] getName]
    incr clock_delay_cells
  }
}
puts "eco: $clock_delay_cells clock delay cells for [dict size $units] capture clock branches"

# Clock gates' scan enables
# The tree builder copies the clock gates after the placement stage has split the scan enable nets,
# so each copy hangs on its original's net wherever its leaves are, and sign-off read 0.35 ns of
# slew at SS against 0.32 ns at two copies (run r8). Each gate's enable pin more than a short reach
# from its driver gets a buffer beside it.
set control_reach 30.0
set enable_buffer BUFx4f_ASAP7_75t_R
set enable_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
  if {![string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} continue
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  lassign [$iterm getAvgXY] found x y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $control_reach * $dbu} continue
  lappend changed_nets [$net getName]
  set buffer eco_gate_enable_$enable_buffers
  insert_buffer -buffer_cell $enable_buffer -load_pins [get_pins "[string map {\\ {}} [$inst getName]]/SE"] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]] -buffer_name $buffer -net_name ${buffer}_net
  lappend changed_nets [[$iterm getNet] getName]
  incr enable_buffers
}
puts "eco: $enable_buffers buffers at far clock gate enables"

# Clock mux selects
# The func/shift mux of clk stands at the receive macro, below the lanes, and the inverter on its
# select was placed in the strip about 140 um away: sign-off read 0.327 ns of slew at SS against
# 0.32 ns at the mux (run r9). test_mode is a constant, so repair never sees the net. An inverter
# that drives a select of the mux takes a size that drives the wire.
set select_inverter INVx4
set resized {}
set receiver [$block findInst u_rx]
foreach load [[[$receiver findITerm clk_out] getNet] getITerms] {
  set mux [$load getInst]
  if {$mux eq $receiver} continue
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} continue
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[$driver getName] in $resized} continue
    if {![regexp {^INVx\d+(_ASAP7_75t_\w+)$} [[$driver getMaster] getName] -> flavour]} continue
    $driver swapMaster [[ord::get_db] findMaster $select_inverter$flavour]
    lappend resized [$driver getName]
    foreach pin [$driver getITerms] {
      if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
        lappend changed_nets [[$pin getNet] getName]
      }
    }
  }
}
puts "eco: [llength $resized] clock mux select inverters resized: $resized"

# Lanes' reset pins
# The top's rst_n tree reaches the four lanes from one chain of buffers, with the lanes' pins as loads
# along it. A lane's view gives its pin the whole capacitance of the lane's wire behind it, where flat
# timing sees that wire's resistance too, so each stage that drives a lane's pin reads slower with the
# views; at lane 3, the chain's end, the top's own timing read rst_n 5.3 ps later than flat timing did
# (run r22, make edge-timing, limit 5 ps). Each lane's rst_n takes a buffer of its own at the pin, so
# that the chain drives only the top's cells and one short, strong stage drives each lane.
set reset_buffer BUFx8_ASAP7_75t_SL
set reset_buffers 0
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xtc_lane"} {
    lappend lanes [$inst getName]
  }
}
foreach lane [lsort $lanes] {
  set iterm [[$block findInst $lane] findITerm rst_n]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $lane has no rst_n net"
  }
  lappend changed_nets [[$iterm getNet] getName]
  lassign [$iterm getAvgXY] found x y
  set buffer eco_lane_reset_$reset_buffers
  insert_buffer -buffer_cell $reset_buffer -load_pins [get_pins $lane/rst_n] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $buffer -net_name ${buffer}_net
  lappend changed_nets [[$iterm getNet] getName]
  incr reset_buffers
}
puts "eco: $reset_buffers buffers at the lanes' rst_n pins"

# Legalization and routing of the clock changes
# Unchanged cells are locked while the new ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] || [$inst getName] in $resized || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name [lsort -unique $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if {$clock_delay_cells + $enable_buffers + $reset_buffers + [llength $resized] > 0} {
  detailed_route -output_drc $report_dir/eco_clock_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_time_limit $detailed_route_time_limit
}

# Repair on extracted wires
# Sign-off reads the falling-edge sample registers' half-cycle paths into the history's fill count,
# and the crossbar's paths into the lanes, a little worse than the route stage does, so this round
# aims further past them.
repair_on_extracted_wires $eco_setup_margin $hold_margin [list -ext_model_file $platform/rcx_patterns.rules] \
  [list -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer] [list -max_buffer_percent $hold_buffer_percent]

# Shared tie cells
# Each repair above gave every constant pin its own tie again (run r15), so the ties are shared
# here, after the last repair, and their nets routed again.
global_route -start_incremental
lassign [share_ties $tie_reach $tie_fanout] ties_removed tie_nets
foreach name $tie_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_tie_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_time_limit $detailed_route_time_limit
puts "eco: $ties_removed tie cells shared, [llength $tie_nets] tie nets routed again"

# Threshold voltage of the near misses
# The repair above stops a few picoseconds short of its aim on the strip's paths into the lanes and
# the ring's paths into the history's primed flags, where a step gains less than its price in area
# (run r22), and a higher price of slack changed nothing (run r24). Sign-off read those paths 12 to
# 13 ps better than this stage (r22: +19.1 to +22.9 ps at SS, here +5.9 to +10.8 ps), and each holds
# one to eight RVT or LVT cells. On every func path at SS under vt_target, those cells take their SLVT twins, which have
# the same footprint and pins, so no wire changes. Registers, clock gates, ties, spares and cells kept
# from optimization keep their flavour. A swap is undone, and the cell kept as it was, where a hold
# path through it falls under the hold margin, or under the worst hold slack before the swaps where
# that is lower. The SLVT share stays bound by its own check (make slvt-share-final).
set vt_target 15.0
set vt_rounds 4
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set hold_floor $hold_margin
foreach scene [sta::scenes] {
  set hold_floor [expr {min($hold_floor, [sta::worst_slack -min -scene [$scene name]])}]
}
proc swappable {inst} {
  if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
    return ""
  }
  set twin ${stem}SL
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}
set vt_swapped {}
set vt_kept {}
for {set round 0} {$round < $vt_rounds} {incr round} {
  set swaps {}
  foreach path [find_timing_paths -path_delay max -scenes func_ss -slack_max $vt_target \
                  -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      set name [get_full_name [get_property $pin instance]]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [dict exists $swaps $name] || $name in $vt_kept} continue
      set twin [swappable $inst]
      if {$twin eq ""} continue
      dict set swaps $name [[$inst getMaster] getName]
      replace_cell [get_cells $name] $twin
    }
  }
  if {![dict size $swaps]} break
  # Hold through the swapped cells
  set undone 0
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -path_delay min -scenes [$scene name] -slack_max [expr {$hold_floor - 0.05}] \
                    -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set name [get_full_name [get_property $pin instance]]
        if {![dict exists $swaps $name]} continue
        replace_cell [get_cells $name] [dict get $swaps $name]
        dict unset swaps $name
        lappend vt_kept $name
        incr undone
      }
    }
  }
  dict for {name master} $swaps {
    dict set vt_swapped $name $master
  }
  puts [format "eco: threshold round %d: %d cells to SLVT, %d undone for hold, func setup at SS %.1f ps" \
    $round [dict size $swaps] $undone [sta::worst_slack -max -scene func_ss]]
}
puts "eco: [dict size $vt_swapped] cells to SLVT on near misses, [llength $vt_kept] kept for hold"
set out [open $report_dir/eco_vt_swaps.txt w]
puts $out "# cells that took their SLVT twin on func paths at SS under $vt_target ps: instance, former cell"
dict for {name master} $vt_swapped {
  puts $out "$name $master"
}
foreach name $vt_kept {
  puts $out "# kept for hold: $name"
}
close $out

# After
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes $report_dir/eco_slack.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/eco_paths.txt
detailed_route -check_only -output_drc $report_dir/eco_drc_final.rpt
puts "router markers: [count_markers $report_dir/eco_drc_final.rpt]"

# Save
write_db $::env(RESULTS_DIR)/eco.odb
