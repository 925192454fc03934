# Hold cells on the shift paths, repair buffers and tie cells of a routed cluster, as text for scripts/cause_tables.py
source flow/xtc_cluster.settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/xtc_cluster.scenes.tcl
set layout $::env(CAUSE_LAYOUT)
read_db $layout/final.odb
set clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_thread_count $::env(LAYOUT_THREADS)
read_spef $layout/final.spef
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set out_dir $::env(CAUSE_OUT)
file mkdir $out_dir

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB\d|INV|CKINV)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Clock path of a register: the cells from its leaf up to the root of its tree
# The walk goes through buffers, delay cells and clock gates and ends at a root or at the first
# other cell, such as a clock mux.
set clock_roots_by_name {clk_root ring_clk_root scan_clk_root}
proc clock_path {inst} {
  set path {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "" && [llength $path] < 100} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      lappend path "unconnected"
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      lappend path [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "undriven"}]
      break
    }
    set cell [$driver getInst]
    set name [plain [$cell getName]]
    set master [[$cell getMaster] getName]
    if {[lsearch -exact $::clock_roots_by_name $name] >= 0} {
      lappend path $name
      break
    }
    if {[string match ICG* $master]} {
      lappend path $name
      set iterm [$cell findITerm CLK]
    } elseif {[is_buffer $cell]} {
      lappend path $name
      set iterm [$cell findITerm A]
    } else {
      lappend path "$master:$name"
      break
    }
  }
  return $path
}

# Clock arrival at a register's clock pin at its active edge, early and late, as insertion
# Falling-edge registers take scan_clk's falling edge, so half the period comes off.
proc clock_arrival {inst scene} {
  set pin [get_pins "[plain [$inst getName]]/CLK"]
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[string match SDFL* [[$inst getMaster] getName]]} {
    set pattern {\(scan_clk v\) r \S+ f (\S+):(\S+)}
    set offset 2500.0
  } else {
    set pattern {\(scan_clk \^\) r (\S+):(\S+)}
    set offset 0.0
  }
  if {![regexp $pattern $text -> early late] || ![string is double -strict $early]} {
    return {- -}
  }
  return [list [format %.1f [expr {$early - $offset}]] [format %.1f [expr {$late - $offset}]]]
}

proc min_slack {from to scene} {
  set paths [find_timing_paths -from $from -to $to -path_delay min -scenes $scene]
  if {![llength $paths]} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Shift hops: each SI pin traced back through buffers and delay cells to its launch
set hops {}
set hold_pins {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set chain {}
  set side_loads {}
  set iterm [$inst findITerm SI]
  set launch "-"
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      set launch "unconnected"
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      set launch [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "undriven"}]
      break
    }
    set cell [$driver getInst]
    if {![is_buffer $cell]} {
      set launch $driver
      break
    }
    set name [plain [$cell getName]]
    if {[string match hold* $name]} {
      set chain [linsert $chain 0 $name]
    }
    set others {}
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} continue
      lappend others "[pin_name $load]:[[[$load getInst] getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend others "port:[$bterm getName]"
    }
    set side_loads [linsert $side_loads 0 [list $name [[$cell getMaster] getName] $others]]
    set iterm [$cell findITerm A]
  }
  lappend hops [list $inst $launch $chain $side_loads]
}
puts "cause: [llength $hops] scan input pins traced"

# Per hop: masters, clock paths and arrivals at capture_ff, then hold slack at capture_ff without credit
set hop_rows {}
foreach hop $hops {
  lassign $hop capture launch chain side_loads
  set capture_name [plain [$capture getName]]
  set capture_path [clock_path $capture]
  lassign [clock_arrival $capture capture_ff] capture_early capture_late
  if {[string match "port:*" $launch] || $launch in {unconnected undriven}} {
    set launch_name $launch
    set launch_master "-"
    set launch_path {}
    lassign {- -} launch_early launch_late
    set from ""
  } else {
    set launch_cell [$launch getInst]
    set launch_name [pin_name $launch]
    set launch_master [[$launch_cell getMaster] getName]
    if {[string match SDF* $launch_master]} {
      set launch_path [clock_path $launch_cell]
      lassign [clock_arrival $launch_cell capture_ff] launch_early launch_late
      set from [get_pins "[plain [$launch_cell getName]]/CLK"]
    } else {
      set launch_path {}
      lassign {- -} launch_early launch_late
      set from [get_pins [plain $launch_name]]
    }
  }
  set to [get_pins $capture_name/SI]
  set slack_off "-"
  if {$from ne ""} {
    set slack_off [min_slack $from $to capture_ff]
  }
  lappend hop_rows [list $capture_name [[$capture getMaster] getName] $launch_name $launch_master \
    [join $chain ,] [join $launch_path ,] [join $capture_path ,] $launch_early $launch_late \
    $capture_early $capture_late $slack_off $from $to]
  foreach cell $chain {
    lappend hold_pins [get_pins $cell/Y]
  }
}

# The same hops with reconvergence credit, the way sign-off reads the shift paths
sta::set_crpr_enabled 1
set out [open $out_dir/hops.tsv w]
puts $out "capture\tcapture_master\tlaunch\tlaunch_master\tholds\tlaunch_clock\tcapture_clock\tlaunch_early\tlaunch_late\tcapture_early\tcapture_late\tslack_off\tslack_on"
foreach row $hop_rows {
  set from [lindex $row end-1]
  set to [lindex $row end]
  set slack_on "-"
  if {$from ne ""} {
    set slack_on [min_slack $from $to capture_ff]
  }
  puts $out [join [concat [lrange $row 0 end-2] [list $slack_on]] \t]
}
close $out

# Every buffer between a launch and its SI pin, with the loads of its output besides the next one towards SI
set out [open $out_dir/chain_loads.tsv w]
puts $out "capture\tcell\tmaster\tother_loads"
foreach hop $hops {
  set capture_name [plain [[lindex $hop 0] getName]]
  foreach side [lindex $hop 3] {
    lassign $side name master others
    puts $out "$capture_name\t$name\t$master\t[join $others ,]"
  }
}
close $out

# Worst functional setup paths at func_ss through a shift-path hold cell, credit on, then off
proc setup_rows {pins} {
  set rows {}
  foreach path [find_timing_paths -path_delay max -scenes func_ss -through $pins -group_path_count 5 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set holds {}
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      if {[regexp {^(hold\d+)/Y$} $pin -> cell]} {
        lappend holds $cell
      }
    }
    lappend rows [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [join $holds ,]]
  }
  return [lsort -real -index 0 $rows]
}
set out [open $out_dir/setup.tsv w]
puts $out "credit\tslack\tstartpoint\tendpoint\tholds"
foreach row [lrange [setup_rows $hold_pins] 0 9] {
  puts $out "on\t[join $row \t]"
}
sta::set_crpr_enabled 0
foreach row [lrange [setup_rows $hold_pins] 0 9] {
  puts $out "off\t[join $row \t]"
}
close $out

# Connectivity, with the places of block pins and of every pin on a tie net
set out [open $out_dir/netlist.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $out "inst [plain [$inst getName]] [$master getName] [$master getType] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  set pins {}
  set driver [net_driver $net]
  set tied [expr {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set direction O
    } elseif {[$iterm isInputSignal]} {
      set direction I
    } else {
      set direction S
    }
    lappend pins "[pin_name $iterm]:$direction"
    if {$tied || [[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        puts $out "pin [pin_name $iterm] [microns $x] [microns $y]"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port:[$bterm getName]:[$bterm getIoType]"
  }
  puts $out "net [plain [$net getName]] $type [join $pins { }]"
}
puts $out "end [llength [$block getInsts]] [llength [$block getNets]]"
close $out
puts "cause: tables written to $out_dir"
