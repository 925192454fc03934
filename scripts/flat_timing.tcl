# Flat timing of the routed cluster with its lanes, one mode a session, run by the router's timer:
# FLAT_MODE=func $(LAYOUT) -no_init scripts/flat_timing.tcl
# Each lane's routed netlist and parasitics stand in for its view under its instance, so paths into,
# out of and inside the lanes are timed as one design, with the top's constraints.
# FLAT_REPORT names the report; FLAT_CLUSTER and FLAT_LANE the two levels' build folders.
# On the top's leaf nets with extracted parasitics, sta gave no clock reconvergence credit (run r3),
# so with 5% derates on a 450 ps tree it read same-edge paths up to about 45 ps short. The router's
# timer applies the credit, so this script runs there.

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set cluster_dir [setting FLAT_CLUSTER build/xtc_cluster]
set lane_dir [setting FLAT_LANE build/xtc_lane]
set corners {SS FF}
# The constraints' port budgets hang on reference pins, which one session can't hold for two modes.
set mode [setting FLAT_MODE func]
set modes [dict create $mode constraints/xtc_cluster.$mode.sdc]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# A missing input ends the run, and the caller's check fails with it.
foreach file [list $cluster_dir/final.v $cluster_dir/final.spef $lane_dir/final.v $lane_dir/final.spef] {
  if {![file readable $file]} {
    puts "FLAT FAIL: $file is missing"
    exit 1
  }
}

# Libraries by corner
# The lanes are read as netlists, so their views are not loaded. The memory has a typical view
# alone, which serves both corners.
set corner_libraries {}
foreach corner $corners {
  foreach vt {R L SL} {
    foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                    OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                    SEQ_${vt}VT_${corner}_nldm_220123.lib] {
      dict lappend corner_libraries $corner $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  dict lappend corner_libraries $corner $platform/lib/NLDM/fakeregfile_64x64.lib \
    views/rx_macro_[string tolower $corner].lib
}
foreach library [lsort -unique [concat {*}[dict values $corner_libraries]]] {
  read_liberty $library
}

# Both levels' netlists and parasitics
read_verilog $lane_dir/final.v
read_verilog $cluster_dir/final.v
link_design xtc_cluster

# The trees are built, so the constraints propagate every clock and take port budgets from the
# registers' mean arrival.
set clock_tree_built 1
dict for {mode sdc} $modes {
  read_sdc -mode $mode $sdc
}
dict for {mode sdc} $modes {
  foreach corner $corners {
    define_scene ${mode}_[string tolower $corner] -mode $mode -liberty [dict get $corner_libraries $corner]
  }
}
read_spef $cluster_dir/final.spef
foreach lane $lanes {
  read_spef -path $lane $lane_dir/final.spef
}

# The port budgets count from the registers' mean arrival in each scene, which exists only now
# that the scenes have their parasitics, so the constraints are read again.
dict for {mode sdc} $modes {
  read_sdc -mode $mode $sdc
}
set scene_names [lmap scene [sta::scenes] { expr {[catch {$scene name} name] ? $scene : $name} }]

if {[info exists flat_load_only]} return

# Slack by scene
# The sample capture registers are the lanes' falling-edge registers behind the receive macro,
# so their paths are reported apart as well.
set failures 0
set lines [list [format "%-10s %10s %12s %10s %12s %14s %14s" scene setup_wns setup_tns hold_wns hold_tns \
  capture_setup capture_hold]]
foreach scene $scene_names {
  set setup_wns [sta::worst_slack -max -scene $scene]
  set hold_wns [sta::worst_slack -min -scene $scene]
  set capture {}
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_cells u_rx] -path_delay $delay -scenes $scene -group_path_count 1]
    lappend capture [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  lappend lines [format "%-10s %10.1f %12.1f %10.1f %12.1f %14s %14s" $scene \
    $setup_wns [sta::total_negative_slack -max -scene $scene] \
    $hold_wns [sta::total_negative_slack -min -scene $scene] {*}$capture]
  if {$setup_wns < 0 || $hold_wns < 0} {
    incr failures
  }
  if {[string match func* $scene] && "none" in $capture} {
    incr failures
  }
}

# Worst paths of each scene, for the record
set report [setting FLAT_REPORT $cluster_dir/reports/flat_timing_$mode.txt]
file mkdir [file dirname $report]
set out [open $report w]
puts $out [join $lines \n]
close $out
foreach scene $scene_names {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -digits 1 >> $report
  report_checks -scenes $scene -path_delay min -group_path_count 5 -digits 1 >> $report
}

puts [join $lines \n]
if {$failures} {
  puts "FLAT FAIL: negative slack or no sample capture path in $failures scenes (ps)"
  exit 1
}
puts "FLAT PASS"
