# Clock insertion at every register and memory clock pin, by clock and scene
# A sink's insertion is the middle of its early and late arrival at its active edge, as sign-off
# takes it for the port budgets, so the 5% derates widen neither end.

# Insertion of a clock at one sink pin in a scene, or nothing where the clock does not reach it
# Falling-edge registers take the clock's falling edge, half a period after the rising one.
proc sink_latency {pin clock scene} {
  set clock [get_clocks $clock]
  set name [get_name $clock]
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {^SDFL} [get_property [get_property $pin instance] ref_name]]} {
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

# {pin latency} of every sink of a clock in a scene
# Memories count with both clock pins, although only rclk launches.
proc clock_sink_latencies {clock scene} {
  set pins [all_registers -clock $clock -clock_pins -edge_triggered]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins {*}[get_pins [$inst getName]/wclk]
    }
  }
  set result {}
  foreach pin $pins {
    set latency [sink_latency $pin $clock $scene]
    if {$latency ne ""} {
      dict set result [get_full_name $pin] $latency
    }
  }
  return $result
}

# One line of figures for a set of sinks
proc insertion_figures {label latencies} {
  set values [dict values $latencies]
  if {![llength $values]} {
    return [format "%-28s %6d" $label 0]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%-28s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $values] $low $mean $high [expr {$high - $low}]]
}

# Table of insertion figures for every clock and scene, with memories and falling-edge registers apart
proc report_insertion {{scenes {}}} {
  if {![llength $scenes]} {
    set scenes [lmap scene [sta::scenes] { $scene name }]
  }
  set lines [list [format "%-28s %6s %8s %8s %8s %8s" "scene clock sinks" count min mean max spread]]
  foreach scene $scenes {
    sta::set_cmd_scene [sta::find_scene $scene]
    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
      set latencies [clock_sink_latencies $clock $scene]
      set memories {}
      set falling {}
      dict for {pin latency} $latencies {
        set cell [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
        if {[string match fakeregfile* $cell]} {
          dict set memories $pin $latency
        } elseif {[string match SDFL* $cell]} {
          dict set falling $pin $latency
        }
      }
      lappend lines [insertion_figures "$scene $clock all" $latencies]
      lappend lines [insertion_figures "$scene $clock memories" $memories]
      lappend lines [insertion_figures "$scene $clock falling edge" $falling]
    }
  }
  sta::set_cmd_scene [lindex [sta::scenes] 0]
  return [join $lines \n]
}

# Largest slew at the register and memory clock pins of each clock, in the first scene
proc report_clock_pin_slew {} {
  set lines [list [format "%-12s %6s %10s  %s" clock count max_slew pin]]
  foreach clock [all_clocks] {
    set worst 0.0
    set worst_pin ""
    set pins [all_registers -clock $clock -clock_pins -edge_triggered]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set pin [get_pins [$inst getName]/wclk]
        if {[get_name $clock] in [lmap other [get_property $pin clocks] { get_name $other }]} {
          lappend pins $pin
        }
      }
    }
    foreach pin $pins {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    lappend lines [format "%-12s %6d %10.1f  %s" [get_name $clock] [llength $pins] $worst $worst_pin]
  }
  return [join $lines \n]
}
