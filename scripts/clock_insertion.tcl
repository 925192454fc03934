# Clock insertion at every register and memory clock pin of the routed cluster and its lanes, flat, in sta,
# one mode a session: FLAT_MODE=func|shift sta -no_init -exit scripts/clock_insertion.tcl
# clk counts from u_rx/clk_out and ring_clk from its port. A pin's insertion is the middle of its
# early and late arrival at its active edge, as sign-off takes it. In func the limits are the
# specification's (595 ps at most, 100 ps of skew across the lanes and the top) for both clocks,
# and for clk at most 452 ps at SS at the falling-edge registers that capture the macro's samples,
# which their hold needs (the specification, Macro interface). In shift each lane's clk and ring_clk
# pins and the top's two register means are reported at SS and FF; the flat timing in shift, which
# times every path between the two trees with both levels' extracted wires, is the check on them
# (the specification, Clock trees). Func FF is reported alone.
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set insertion_limit 595.0
set skew_limit 100.0
set sample_hold_limit 452.0
set roots {clk u_rx/clk_out ring_clk ring_clk}

# Middle of the early and late arrival of a clock at a pin, or nothing where the clock does not reach it
# Falling-edge registers take the clock's falling edge, half a period after the rising one.
proc pin_arrival {pin clock scene} {
  set name [get_name $clock]
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set instance [get_cells -of_objects $pin]
  if {$instance ne "" && [regexp {^SDFL} [get_property $instance ref_name]]} {
    set pattern "\\($name v\\) r \\S+ f (\\S+):(\\S+)"
    set offset [expr {[get_property $clock period] / 2.0}]
  } else {
    set pattern "\\($name \\^\\) r (\\S+):(\\S+)"
    set offset 0.0
  }
  if {![regexp $pattern $text -> early late] || ![string is double -strict $early]} {
    return ""
  }
  return [expr {($early + $late) / 2.0 - $offset}]
}

# Register clock pins, and both clock pins of every memory, the receive macro's refclk aside
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "rx_macro"} {
    lappend sinks $pin
  }
}
foreach memory [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] {
  lappend sinks {*}[get_pins [list [get_full_name $memory]/wclk [get_full_name $memory]/rclk]]
}

# Insertion by clock, corner and level
set failures {}
set lines [list [format "%-9s %-9s %-8s %6s %8s %8s %8s %8s" clock scene level count min mean max spread]]
if {$mode ne "func"} {
  set roots {}
}
foreach {clock_name root} $roots {
  foreach scene {func_ss func_ff} {
    sta::set_cmd_scene [sta::find_scene $scene]
    set clock [get_clocks $clock_name]
    if {[llength [get_ports -quiet $root]]} {
      set root_arrival 0.0
    } else {
      set root_arrival [pin_arrival [get_pins $root] $clock $scene]
    }
    if {$root_arrival eq ""} {
      lappend failures "$clock_name does not reach $root in $scene"
      continue
    }
    set levels [dict create all {}]
    set worst_pin ""
    set worst 0.0
    set capture_pin ""
    set capture_worst 0.0
    foreach pin $sinks {
      set arrival [pin_arrival $pin $clock $scene]
      if {$arrival eq ""} continue
      set latency [expr {$arrival - $root_arrival}]
      set name [get_full_name $pin]
      set level [expr {[regexp {^(u_lane\d)/} $name -> lane] ? $lane : "top"}]
      dict lappend levels $level $latency
      dict lappend levels all $latency
      if {[regexp {^SDFL} [get_property [get_cells -of_objects $pin] ref_name]] && $latency > $capture_worst} {
        set capture_worst $latency
        set capture_pin $name
      }
      if {$latency > $worst} {
        set worst $latency
        set worst_pin $name
      }
    }
    foreach level [lsort [dict keys $levels]] {
      set values [dict get $levels $level]
      if {![llength $values]} {
        lappend failures "$clock_name reaches no clock pin in $scene"
        continue
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend lines [format "%-9s %-9s %-8s %6d %8.1f %8.1f %8.1f %8.1f" $clock_name $scene $level \
        [llength $values] $low $mean $high [expr {$high - $low}]]
      if {$level ne "all" || $scene ne "func_ss"} continue
      if {$high > $insertion_limit} {
        lappend failures [format "%s insertion %.1f ps at %s, over %.0f ps" $clock_name $high $worst_pin $insertion_limit]
      }
      if {$high - $low > $skew_limit} {
        lappend failures [format "%s skew %.1f ps across the levels, over %.0f ps" $clock_name [expr {$high - $low}] $skew_limit]
      }
      if {$clock_name eq "clk" && $capture_pin eq ""} {
        lappend failures "clk reaches no falling-edge sample capture register in $scene"
      } elseif {$clock_name eq "clk" && $capture_worst > $sample_hold_limit} {
        lappend failures [format "clk insertion %.1f ps at the sample capture register %s, over the %.0f ps that its hold allows" \
          $capture_worst $capture_pin $sample_hold_limit]
      }
    }
  }
}

# Balance of the two trees in shift
# Sinks behind a clock net, through buffers, delay cells, clock gates and the lanes' shift muxes
proc tree_sinks {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|ICG|HB)} [get_property $cell ref_name]] || [string match ring_clk_shift_u_lane* [get_name $cell]]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend found {*}[tree_sinks $next]
        }
      }
    } else {
      lappend found $pin
    }
  }
  return $found
}

proc mean_arrival {pins clock scene} {
  set values {}
  foreach pin $pins {
    set arrival [pin_arrival $pin $clock $scene]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

if {$mode eq "shift"} {
  lappend lines "" [format "%-9s %-9s %-12s %10s %10s %10s" level scene measure clk ring_clk spread]
  foreach scene {shift_ss shift_ff} {
    sta::set_cmd_scene [sta::find_scene $scene]
    set clock [get_clocks scan_clk]
    set groups {}
    foreach lane $lanes {
      foreach pin {clk ring_clk} {
        set net [get_nets -quiet $lane/$pin]
        if {$net eq ""} {
          lappend failures "no net $lane/$pin inside the lane"
          continue
        }
        dict set groups $lane $pin pin [get_pins -quiet -of_objects $net -filter "direction == input"]
        dict set groups $lane $pin registers [tree_sinks $net]
      }
    }
    foreach {pin root} {clk clk_root ring_clk ring_clk_root} {
      set sinks {}
      foreach sink [tree_sinks [get_nets -of_objects [get_pins $root/Y]]] {
        if {![string match u_lane* [get_full_name $sink]]} {
          lappend sinks $sink
        }
      }
      dict set groups top $pin registers $sinks
    }
    foreach level [concat $lanes top] {
      foreach measure {pin registers} {
        if {![dict exists $groups $level clk $measure]} continue
        set pair {}
        foreach pin {clk ring_clk} {
          lappend pair [mean_arrival [dict get $groups $level $pin $measure] $clock $scene]
        }
        if {"" in $pair} {
          lappend failures "scan_clk reaches no $measure behind a clock pin of $level in $scene"
          continue
        }
        lassign $pair early_tree late_tree
        set spread [expr {$late_tree - $early_tree}]
        lappend lines [format "%-9s %-9s %-12s %10.1f %10.1f %10.1f" $level $scene $measure $early_tree $late_tree $spread]
      }
    }
  }
}
sta::set_cmd_scene [sta::find_scene ${mode}_ss]

set report [setting INSERTION_REPORT $cluster_dir/reports/clock_insertion_$mode.txt]
file mkdir [file dirname $report]
set out [open $report w]
puts $out [join [concat $lines $failures] \n]
close $out
puts [join $lines \n]
if {[llength $failures]} {
  puts "INSERTION FAIL:\n[join $failures \n]"
  exit 1
}
puts "INSERTION PASS"
