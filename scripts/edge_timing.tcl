# Worst slack across the lanes' edges in one load of the routed cluster, with the lanes' views or flat:
# EDGE_TABLE=FILE [FLAT_LANE_VIEWS=DIR] FLAT_REFERENCES=FILE $(LAYOUT) -no_init scripts/edge_timing.tcl
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set table $::env(EDGE_TABLE)
file mkdir [file dirname $table]
file delete $table

proc give_up {message} {
  puts "EDGE FAIL: $message"
  exit 1
}

# Mean clk arrival of each scene over the registers that this load sees, for the record. The port
# budgets count from the registers named in FLAT_REFERENCES, where given.
set means {}
foreach scene $scene_names {
  set mean [mean_clock_arrival clk $scene]
  if {![string is double -strict $mean]} {
    give_up "unparsed mean clk arrival $mean in $scene"
  }
  lappend means $scene [format %.3f $mean]
}

# Port groups of each lane
# A group is one port, or one bus with its index taken off. The clock pins are left out, since the
# view starts the paths to its outputs there. The test controls are constants in func, so their
# groups have no path on either side.
set groups {}
foreach lane $lanes {
  set pins [get_pins $lane/*]
  if {![llength $pins]} {
    give_up "$lane has no ports"
  }
  foreach pin $pins {
    set port [string range [get_full_name $pin] [string length $lane/] end]
    if {$port in {clk ring_clk}} continue
    regsub {\[\d+\]$} $port {} group
    dict lappend groups [list $lane $group [get_property $pin direction]] $pin
  }
}

# Worst path of each group, scene, check and pair of clocks
# A lane's pin can take paths of both clocks and of the crossings between them, and each pair is
# kept apart, so that the worst path of one does not hide another. A path that no clock launches
# counts under "none".
proc clock_name {path side} {
  set clock [get_property $path ${side}_clock]
  expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}
}

set scenes [dict keys $means]
set out [open $table.new w]
dict for {scene mean} $means {
  puts $out "# mean clk $scene $mean"
}
if {$references ne ""} {
  set in [open $references]
  foreach line [split [string trim [read $in]] \n] {
    puts $out "# reference $line"
  }
  close $in
}
puts $out [join {scene lane group direction check launch capture slack startpoint endpoint} \t]
dict for {key pins} $groups {
  lassign $key lane group direction
  foreach scene $scenes {
    foreach {delay check} {max setup min hold} {
      # A lane's input pin is one endpoint in the view, with a check for each clock, so each
      # capture clock is asked for apart.
      set paths {}
      foreach clock [all_clocks] {
        lappend paths {*}[find_timing_paths -through $pins -to $clock -path_delay $delay -scenes $scene \
          -group_path_count 100000 -endpoint_path_count 1]
      }
      set worst {}
      foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
          give_up "unparsed slack $slack through $lane $group in $scene"
        }
        set pair [list [clock_name $path startpoint] [clock_name $path endpoint]]
        if {![dict exists $worst $pair] || $slack < [lindex [dict get $worst $pair] 0]} {
          dict set worst $pair [list $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
        }
      }
      if {![dict size $worst]} {
        puts $out [join [list $scene $lane $group $direction $check - - none - -] \t]
      }
      dict for {pair found} $worst {
        lassign $found slack start end
        puts $out [join [list $scene $lane $group $direction $check {*}$pair [format %.3f $slack] $start $end] \t]
      }
    }
  }
}
close $out
file rename -force $table.new $table
puts "EDGE TABLE $table: [dict size $groups] groups"
