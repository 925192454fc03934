# Clock insertion of the cluster's registers, memories and lanes, by clock and scene
# A pin's arrival is the middle of its early and late arrival at its active edge, as sign-off takes
# it for the port budgets. Insertion counts from each clock's root: u_rx/clk_out for clk and the
# clock's port for the others.
set clock_roots {clk u_rx/clk_out ring_clk ring_clk scan_clk scan_clk}

# Insertion inside a lane, behind its clock pins, from the lane's own clock report at SS and FF
# {clock pin} -> {min mean max}. scan_clk enters the lane on both pins and sees the same trees.
proc read_lane_insertion {corner} {
  set in [open $::env(LANE_VIEWS)/clock_[string tolower $corner].txt]
  set text [read $in]
  close $in
  set result {}
  foreach {pin clock} {clk clk ring_clk ring_clk} {
    if {![regexp -line "^default $clock all +\\d+ +(\\S+) +(\\S+) +(\\S+)" $text -> low mean high]} {
      error "no $clock insertion in the lane's clock report for $corner"
    }
    dict set result $pin [list $low $mean $high]
  }
  return $result
}
set lane_insertion [dict create SS [read_lane_insertion SS] TT [read_lane_insertion TT] FF [read_lane_insertion FF]]

proc scene_corner {scene} {
  return [string toupper [lindex [split $scene _] end]]
}

# Middle of the early and late arrival of a clock at a pin, or nothing where the clock does not reach it
# Falling-edge registers take the clock's falling edge, half a period after the rising one.
proc pin_arrival {pin clock scene} {
  sta::set_cmd_scene [sta::find_scene $scene]
  set clock [get_clocks $clock]
  set name [get_name $clock]
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set instance [get_property $pin instance]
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

proc root_arrival {clock scene} {
  set root [dict get $::clock_roots $clock]
  if {[llength [get_ports -quiet $root]]} {
    return 0.0
  }
  return [pin_arrival [get_pins $root] $clock $scene]
}

# Insertion of a clock at a sink pin. At a lane's clock pin it is the pin's own insertion plus the
# lane's mean behind it.
proc sink_latency {pin clock scene} {
  set arrival [pin_arrival $pin $clock $scene]
  if {$arrival eq ""} {
    return ""
  }
  set latency [expr {$arrival - [root_arrival $clock $scene]}]
  set instance [get_property $pin instance]
  if {[get_property $instance ref_name] eq "xtc_lane"} {
    set inside [dict get $::lane_insertion [scene_corner $scene] [lindex [split [get_full_name $pin] /] end]]
    set latency [expr {$latency + [lindex $inside 1]}]
  }
  return $latency
}

# Clock pins of the top's registers and memories and of the lanes
proc clock_sink_pins {} {
  set pins [all_registers -clock_pins -edge_triggered]
  set pins [lmap pin $pins { expr {[get_property [get_property $pin instance] ref_name] eq "rx_macro" ? [continue] : $pin} }]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_64x64"} {
      lappend pins {*}[get_pins [list [$inst getName]/wclk [$inst getName]/rclk]]
    } elseif {$master eq "xtc_lane"} {
      lappend pins {*}[get_pins [list [$inst getName]/clk [$inst getName]/ring_clk]]
    }
  }
  return $pins
}

# {pin latency} of every sink of a clock in a scene
proc clock_sink_latencies {clock scene} {
  set result {}
  foreach pin [clock_sink_pins] {
    set latency [sink_latency $pin $clock $scene]
    if {$latency ne ""} {
      dict set result [get_full_name $pin] $latency
    }
  }
  return $result
}

proc insertion_figures {label values} {
  if {![llength $values]} {
    return [format "%-30s %6d" $label 0]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%-30s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $values] $low $mean $high [expr {$high - $low}]]
}

# Table of insertion figures for every clock and scene
# The lanes' line spans the lowest and highest insertion inside them, from their views.
proc report_insertion {{scenes {}}} {
  if {![llength $scenes]} {
    set scenes [lmap scene [sta::scenes] { $scene name }]
  }
  set lines [list [format "%-30s %6s %8s %8s %8s %8s" "scene clock sinks" count min mean max spread]]
  foreach scene $scenes {
    sta::set_cmd_scene [sta::find_scene $scene]
    set corner [scene_corner $scene]
    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
      set groups [dict create registers {} memories {} "falling edge" {} lanes {} all {}]
      dict for {pin latency} [clock_sink_latencies $clock $scene] {
        set cell [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
        if {$cell eq "xtc_lane"} {
          lassign [dict get $::lane_insertion $corner [lindex [split $pin /] end]] low mean high
          foreach value [list [expr {$latency - $mean + $low}] [expr {$latency - $mean + $high}]] {
            dict lappend groups lanes $value
            dict lappend groups all $value
          }
          continue
        }
        dict lappend groups all $latency
        if {$cell eq "fakeregfile_64x64"} {
          dict lappend groups memories $latency
        } elseif {[string match SDFL* $cell]} {
          dict lappend groups "falling edge" $latency
        } else {
          dict lappend groups registers $latency
        }
      }
      dict for {group values} $groups {
        lappend lines [insertion_figures "$scene $clock $group" $values]
      }
    }
  }
  sta::set_cmd_scene [lindex [sta::scenes] 0]
  return [join $lines \n]
}
