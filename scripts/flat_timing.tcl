# Flat timing of the routed cluster with its lanes, one mode a session, run by the router's timer:
# FLAT_MODE=func $(LAYOUT) -no_init scripts/flat_timing.tcl
# Each lane's routed netlist and parasitics stand in for its view under its instance, so paths into,
# out of and inside the lanes are timed as one design, with the top's constraints.
# FLAT_REPORT names the report, FLAT_TABLES the folder for the dumps that scripts/flat_tables.py turns
# into the macro interface and port budget tables, and FLAT_CLUSTER and FLAT_LANE the two levels'
# build folders. FLAT_SDC replaces the mode's constraints and FLAT_THREADS the thread count (3).
# FLAT_LANE_VIEWS names a folder of the lane's timing views, which then stand in for its netlist
# and parasitics, so that the top is timed as its own flow and sign-off see it, and FLAT_REFERENCES
# the port budgets' reference registers (below).
# On the top's leaf nets with extracted parasitics, sta gave no clock reconvergence credit (run r3),
# so with 5% derates on a 450 ps tree it read same-edge paths up to about 45 ps short. The router's
# timer applies the credit, so this script runs there.

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set cluster_dir [setting FLAT_CLUSTER build/xtc_cluster]
set lane_dir [setting FLAT_LANE build/xtc_lane]
set lane_views [setting FLAT_LANE_VIEWS ""]
# Callers that only load the design (the clock insertion check) time SS and FF alone.
set corners [expr {[info exists flat_load_only] ? {SS FF} : {SS TT FF}}]
# The constraints' port budgets hang on reference pins, which one session can't hold for two modes.
set mode [setting FLAT_MODE func]
set modes [dict create $mode [setting FLAT_SDC constraints/xtc_cluster.$mode.sdc]]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
if {[info commands set_thread_count] ne ""} {
  set_thread_count [setting FLAT_THREADS 3]
}

# A missing input ends the run, and the caller's check fails with it.
if {$lane_views eq ""} {
  set lane_files [list $lane_dir/final.v $lane_dir/final.spef]
} else {
  set lane_files [lmap corner $corners { file join $lane_views xtc_lane_[string tolower $corner].lib }]
}
foreach file [list $cluster_dir/final.v $cluster_dir/final.spef {*}$lane_files {*}[dict values $modes]] {
  if {![file readable $file]} {
    puts "FLAT FAIL: $file is missing"
    exit 1
  }
}

# Port budget references
# The top's port budgets count from the mean clock arrival at the registers that the top's own
# timing sees, its own alone, because the lanes are blocks there (sign-off and the flow's ECO).
# Taken flat, the mean would count the lanes' registers too, 23 ps later for clk at SS, and one line
# of the constraints would launch at two times (paths to the ports read up to 96 ps apart, run v1). A load
# of the lanes' views (scripts/flat_references.tcl) therefore writes the register that the
# constraints take for each clock into FLAT_REFERENCES, and a load given that file reads a copy of
# the constraints that names it. The copy still calls at_mean_arrival, which also propagates the
# clocks, and keeps only its -clock words.
proc mean_arrival_clocks {sdc} {
  set in [open $sdc]
  set text [read $in]
  close $in
  set clocks {}
  foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\S+)\]} $text] {
    lappend clocks $clock
  }
  return [list $text [lsort -unique $clocks]]
}
set references [setting FLAT_REFERENCES ""]
if {$references ne "" && ![info exists flat_references_only]} {
  if {![file readable $references]} {
    puts "FLAT FAIL: $references is missing"
    exit 1
  }
  set in [open $references]
  set reference_pins {}
  foreach line [split [read $in] \n] {
    if {[string trim $line] eq ""} continue
    if {[catch {llength $line} count] || $count != 2} {
      puts "FLAT FAIL: unparsed line in $references: $line"
      exit 1
    }
    dict set reference_pins {*}$line
  }
  close $in
  dict for {mode sdc} $modes {
    lassign [mean_arrival_clocks $sdc] text clocks
    foreach clock $clocks {
      if {![dict exists $reference_pins $clock]} {
        puts "FLAT FAIL: $references names no register for $clock"
        exit 1
      }
      set name [string map {[ \\[ ] \\]} [dict get $reference_pins $clock]]
      set text [string map [list "\[at_mean_arrival $clock\]" \
        "\[list {*}\[lrange \[at_mean_arrival $clock\] 0 1\] -reference_pin \[get_pins {$name}\]\]"] $text]
    }
    set copy $references.$mode.sdc
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    dict set modes $mode $copy
  }
}

# Libraries by corner
# The lanes are read as netlists unless their views are named. The memory has a typical view alone,
# which serves every corner.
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
  if {$lane_views ne ""} {
    dict lappend corner_libraries $corner [file join $lane_views xtc_lane_[string tolower $corner].lib]
  }
}
foreach library [lsort -unique [concat {*}[dict values $corner_libraries]]] {
  read_liberty $library
}

# Both levels' netlists and parasitics
if {$lane_views eq ""} {
  read_verilog $lane_dir/final.v
}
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
if {$lane_views eq ""} {
  foreach lane $lanes {
    read_spef -path $lane $lane_dir/final.spef
  }
}

# The port budgets count from the registers' mean arrival in each scene, which exists only now
# that the scenes have their parasitics, so the constraints are read again.
dict for {mode sdc} $modes {
  read_sdc -mode $mode $sdc
}
set scene_names [lmap scene [sta::scenes] { expr {[catch {$scene name} name] ? $scene : $name} }]

if {[info exists flat_references_only]} {
  if {$lane_views eq "" || $references eq ""} {
    puts "FLAT FAIL: the reference pins are taken with the lanes' views, into FLAT_REFERENCES"
    exit 1
  }
  set out [open $references w]
  dict for {mode sdc} $modes {
    foreach clock [lindex [mean_arrival_clocks $sdc] 1] {
      set words [at_mean_arrival $clock]
      if {[lindex $words 2] ne "-reference_pin"} {
        puts "FLAT FAIL: no reference register for $clock: $words"
        exit 1
      }
      puts $out [list $clock [get_full_name [lindex $words 3]]]
    }
  }
  close $out
  return
}

if {[info exists flat_load_only]} return

set report [setting FLAT_REPORT $cluster_dir/reports/flat_timing_$mode.txt]
set tables [setting FLAT_TABLES [file dirname $report]]
file mkdir [file dirname $report] $tables
# The dumps of an earlier session must not outlive a session that ends early.
file delete $tables/macro_$mode.tsv $tables/ports_$mode.tsv $tables/clocks_$mode.tsv

# A step that can't go on ends the run, with whatever failed before it.
set failures {}
proc give_up {message} {
  puts "FLAT FAIL: [join [concat $::failures [list $message]] {; }]"
  exit 1
}

# Times at a pin by launching clock edge, as {clock edge rise_early rise_late fall_early fall_late};
# a signal that no clock launches comes as clock "unclocked".
# The timer refuses some module pins (STA-0130, STA-0132), which the caller then handles; any
# other line that does not read as times ends the run.
proc pin_times {kind pin scene} {
  if {[catch {with_output_to_variable text [list report_$kind -scene $scene -digits 3 $pin]} message]} {
    return -code error -errorcode REFUSED $message
  }
  set found {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(?:\((\S+) ([\^v])\) )?r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge \
            rise_early rise_late fall_early fall_late]} {
      give_up "unparsed $kind at [get_full_name $pin] in $scene: $line"
    }
    foreach value [list $rise_early $rise_late $fall_early $fall_late] {
      if {$value ne "---" && ![string is double -strict $value]} {
        give_up "unparsed $kind at [get_full_name $pin] in $scene: $line"
      }
    }
    if {$clock eq ""} {
      lappend found [list unclocked - $rise_early $rise_late $fall_early $fall_late]
    } else {
      lappend found [list $clock [expr {$edge eq "^" ? "rise" : "fall"}] $rise_early $rise_late $fall_early $fall_late]
    }
  }
  return $found
}

# Sample captures
# Every register behind the macro's smp_data and smp_valid, grouped by the lane or the top that
# holds it. The macro launches from refclk, so a held rx_refclk leaves no capture at all.
with_output_to_variable text {report_constant [get_pins u_rx/refclk]}
if {![regexp {refclk\s+([01X])} $text -> refclk_value]} {
  give_up "unparsed logic value of u_rx/refclk: $text"
}
set captured {}
set worst_capture {}
set out [open $tables/macro_$mode.tsv w]
puts $out "# refclk $refclk_value"
puts $out [join {scene signal capture delay endpoint slack} \t]
foreach scene $scene_names {
  dict set worst_capture $scene {max none min none}
  foreach signal {smp_data smp_valid} {
    foreach delay {max min} {
      set paths [find_timing_paths -through [get_pins u_rx/$signal*] -path_delay $delay -scenes $scene \
        -group_path_count 100000 -endpoint_path_count 1]
      foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        set capture [expr {[regexp {^(u_lane\d)/} $endpoint -> lane] ? $lane : "top"}]
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
          give_up "unparsed slack $slack at $endpoint in $scene"
        }
        puts $out [join [list $scene $signal $capture $delay $endpoint [format %.3f $slack]] \t]
        dict set captured $scene $capture $signal 1
        set worst [dict get $worst_capture $scene $delay]
        if {$worst eq "none" || $slack < $worst} {
          dict set worst_capture $scene $delay $slack
        }
      }
    }
  }
}
close $out

# In func the macro must reach every lane on both buses and the top on smp_valid.
if {$mode eq "func"} {
  set expected {top smp_valid}
  foreach lane $lanes {
    lappend expected $lane smp_data $lane smp_valid
  }
  foreach scene $scene_names {
    if {![dict exists $captured $scene]} {
      lappend failures "no sample capture in $scene"
      continue
    }
    foreach {capture signal} $expected {
      if {![dict exists $captured $scene $capture $signal]} {
        lappend failures "no $signal capture in $capture in $scene"
      }
    }
  }
}

# Slack by scene
# Setup is judged at SS and hold at every corner. A scene without paths ends the run.
set lines [list [format "%-10s %10s %12s %10s %12s %14s %14s" scene setup_wns setup_tns hold_wns hold_tns \
  capture_setup capture_hold]]
foreach scene $scene_names {
  foreach delay {max min} {
    if {![llength [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1]]} {
      give_up "no $delay path in $scene"
    }
  }
  set slacks [list [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  foreach value $slacks {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      give_up "unparsed slack $value in $scene"
    }
  }
  lassign $slacks setup_wns setup_tns hold_wns hold_tns
  if {[string match *_ss $scene] && $setup_wns < 0} {
    lappend failures [format "setup %.1f ps in %s" $setup_wns $scene]
  }
  if {$hold_wns < 0} {
    lappend failures [format "hold %.1f ps in %s" $hold_wns $scene]
  }
  set capture [lmap delay {max min} {
    set slack [dict get $worst_capture $scene $delay]
    expr {$slack eq "none" ? $slack : [format %.1f $slack]}
  }]
  lappend lines [format "%-10s %10.1f %12.1f %10.1f %12.1f %14s %14s" $scene {*}$slacks {*}$capture]
}

# Scan enable
# In capture scan_en switches. Its paths into its register, and from that register to the scan
# enables and clock gates, are listed apart, and those into the falling-edge registers once more.
# They count in the slack above like any other path.
if {$mode eq "capture"} {
  set falling [all_registers -fall_clock [get_clocks scan_clk] -edge_triggered -data_pins]
  if {![llength $falling]} {
    give_up "no falling-edge register of scan_clk"
  }
  set enable_inputs [get_fanout -from [get_ports scan_en] -endpoints_only]
  if {[llength $enable_inputs] != 1} {
    give_up "scan_en reaches [llength $enable_inputs] register inputs, not its register alone"
  }
  set enable_register [get_cells -of_objects $enable_inputs]
  set enable_clock [get_pins -of_objects $enable_register -filter "is_clock"]
  lappend lines "" "scan enable register [get_full_name $enable_register]" \
    [format "%-10s %12s %12s %14s %14s %14s %14s" scene port_setup port_hold enable_setup enable_hold \
      falling_setup falling_hold]
  foreach scene $scene_names {
    set worst {}
    foreach {from endpoints what} [list [get_ports scan_en] {} "from scan_en" $enable_clock {} "from its register" \
                                    $enable_clock $falling "from its register to a falling-edge register"] {
      foreach delay {max min} {
        set to [expr {[llength $endpoints] ? [list -to $endpoints] : {}}]
        set paths [find_timing_paths -from $from {*}$to -path_delay $delay -scenes $scene -group_path_count 1]
        if {![llength $paths]} {
          give_up "no $delay path $what in $scene"
        }
        set slack [get_property [lindex $paths 0] slack]
        if {![string is double -strict $slack]} {
          give_up "unparsed slack $slack $what in $scene"
        }
        lappend worst [format %.1f $slack]
      }
    }
    lappend lines [format "%-10s %12s %12s %14s %14s %14s %14s" $scene {*}$worst]
  }
}

# Lane ports
# Arrival and required times at every port of every lane, for the budgets. A lane output that
# nothing outside the lane reads is marked unloaded. Where the timer refuses a module pin, the
# leaf pin that drives it stands in: its times are the port's, because the timer puts the whole
# wire on the load side.
proc stand_in {lane port direction} {
  set pin [get_pins $lane/$port]
  if {$direction eq "input"} {
    set net [get_nets -of_objects $pin]
  } else {
    set net [get_nets $lane/$port]
  }
  foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![get_property $candidate is_hierarchical]} {
      return $candidate
    }
  }
  give_up "no leaf driver stands in for $lane/$port"
}

set out [open $tables/ports_$mode.tsv w]
puts $out [join {scene lane port direction kind source clock edge rise_early rise_late fall_early fall_late} \t]
foreach lane $lanes {
  set pins [get_pins $lane/*]
  if {![llength $pins]} {
    give_up "$lane has no ports"
  }
  foreach pin $pins {
    set port [string range [get_full_name $pin] [string length $lane/] end]
    set direction [get_property $pin direction]
    set outside [get_pins -quiet -of_objects [get_nets -of_objects $pin]]
    set unloaded [expr {$direction eq "output" && [llength $outside] == 1}]
    foreach scene $scene_names {
      foreach kind {arrival required} {
        set source pin
        if {$unloaded} {
          set times {}
          set source unloaded
        } elseif {[catch {pin_times $kind $pin $scene} times options]} {
          if {[dict get $options -errorcode] ne "REFUSED"} {
            give_up "$kind at $lane/$port: $times"
          }
          set driver [stand_in $lane $port $direction]
          set source [get_full_name $driver]
          if {[catch {pin_times $kind $driver $scene} times]} {
            give_up "$kind at $lane/$port refused: $times"
          }
        }
        if {![llength $times]} {
          puts $out [join [list $scene $lane $port $direction $kind $source - - - - - -] \t]
        }
        foreach line $times {
          puts $out [join [list $scene $lane $port $direction $kind $source {*}$line] \t]
        }
      }
    }
  }
}
close $out

# Lane clocks
# Each lane's clock pins, and the mean clock arrival at the lane's rising-edge registers, which is
# where the lane's own constraints count its budgets from. Memories and clock gates are no
# registers of the tree.
set out [open $tables/clocks_$mode.tsv w]
puts $out [join {scene lane what clock count early late} \t]
foreach clock [all_clocks] {
  puts $out [join [list - - period [get_name $clock] - [get_property $clock period] -] \t]
}
foreach scene $scene_names {
  foreach lane $lanes {
    foreach port {clk ring_clk} {
      foreach line [pin_times arrival [get_pins $lane/$port] $scene] {
        lassign $line clock edge rise_early rise_late
        if {$edge eq "rise" && $rise_early ne "---"} {
          puts $out [join [list $scene $lane pin:$port $clock 1 $rise_early $rise_late] \t]
        }
      }
    }
  }
}
# rx_refclk reaches the lanes only as clk, which is generated from it at the macro's clk_out.
set lane_clocks [expr {$mode eq "func" ? {clk ring_clk} : {scan_clk}}]
foreach name $lane_clocks {
  set clock [get_clocks $name]
  if {$clock eq ""} {
    give_up "the $mode constraints have no clock $name"
  }
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
    if {[regexp {^(u_lane\d)/} [get_full_name $pin] -> lane]} {
      dict lappend registers $lane $pin
    }
  }
  foreach scene $scene_names {
    dict for {lane pins} $registers {
      set early 0.0
      set late 0.0
      set count 0
      foreach pin $pins {
        foreach line [pin_times arrival $pin $scene] {
          lassign $line line_clock edge rise_early rise_late
          if {$line_clock eq $name && $edge eq "rise" && $rise_early ne "---"} {
            set early [expr {$early + $rise_early}]
            set late [expr {$late + $rise_late}]
            incr count
          }
        }
      }
      if {!$count} {
        give_up "$name reaches no register of $lane in $scene"
      }
      puts $out [join [list $scene $lane registers $name $count [format %.3f [expr {$early / $count}]] \
        [format %.3f [expr {$late / $count}]]] \t]
    }
  }
}
close $out

# Worst paths of each scene, for the record
set out [open $report w]
puts $out [join $lines \n]
close $out
foreach scene $scene_names {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -digits 1 >> $report
  report_checks -scenes $scene -path_delay min -group_path_count 5 -digits 1 >> $report
}

puts [join $lines \n]
if {[llength $failures]} {
  puts "FLAT FAIL: [join $failures {; }]"
  exit 1
}
puts "FLAT PASS"
