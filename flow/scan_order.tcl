# Scan chains in clock tree order, once the trees are built
# The stitch after the first placement fixed each chain's flops, ports and length. Here each chain
# keeps them, but its flops are ordered again: falling-edge flops first, then the flops of one
# tree after another, each tree walked depth first with the nearest branch next. A shift hop then
# runs between flops of one leaf or of neighbouring leaves, whose clocks share all but the last
# buffers, so the reconvergence credit covers most of the derated tree.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc scan_location {object} {
  global dbu
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Clock input of a tree cell: the only input of a buffer or inverter, CLK of a clock gate
proc clock_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
    return $clock
  }
  return ""
}

# Cells from a tree's root down to the cell that drives a clock pin
# The walk up ends at a port, at a block's pin or at a cell with several inputs (the clock muxes),
# which then names the tree.
array set tree_path {}
proc clock_path {iterm} {
  global tree_path
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "scan order: [[$iterm getInst] getName] has no clock net"
  }
  set key [$net getName]
  if {[info exists tree_path($key)]} {
    return $tree_path($key)
  }
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getType] eq "BLOCK"} {
    set path [list $key]
  } else {
    set input [clock_input $driver]
    if {$input eq ""} {
      set path [list [$driver getName]]
    } else {
      set path [concat [clock_path $input] [list [$driver getName]]]
    }
  }
  set tree_path($key) $path
  return $path
}

# Depth-first order of flops below one node, nearest branch first
# A node is a list of cell names from the root. Each child branch starts where its own cell
# stands, each flop where it stands.
proc walk_tree {prefix members cursor_name} {
  upvar $cursor_name cursor
  set depth [llength $prefix]
  set flops {}
  array set branches {}
  foreach member $members {
    lassign $member inst path location
    if {[llength $path] == $depth} {
      lappend flops $member
    } else {
      lappend branches([lindex $path $depth]) $member
    }
  }
  set items {}
  foreach member $flops {
    lappend items [list flop $member [lindex $member 2]]
  }
  foreach name [array names branches] {
    set cell [[ord::get_db_block] findInst $name]
    set where [expr {$cell eq "NULL" ? [lindex $branches($name) 0 2] : [scan_location $cell]}]
    lappend items [list branch $name $where]
  }
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance inf
    for {set index 0} {$index < [llength $items]} {incr index} {
      set distance [scan_distance $cursor [lindex $items $index 2]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lassign [lindex $items $best] kind value where
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order [lindex $value 0]
      set cursor $where
    } else {
      lappend order {*}[walk_tree [concat $prefix [list $value]] $branches($value) cursor]
    }
  }
  return $order
}

# Load on a net that leads to a port through buffers that drive nothing else
proc port_feed {port} {
  set element $port
  set net [$port getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan order: nothing drives [$port getName]"
    }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    set input [clock_input $driver]
    if {$loads != 1 || $input eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      return [list $element $net]
    }
    set element $input
    set net [$input getNet]
  }
}

proc output_net {flop} {
  global block
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$flop getName]_scan]
    $pin connect $net
  }
  return $net
}

# Buffers left driving nothing go, and so do those in front of them.
proc remove_unloaded_buffers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver [$iterm getInst]
  }
  if {$driver ne "" && ![string match {BUF*} [[$driver getMaster] getName]]} return
  set input ""
  if {$driver ne ""} {
    set input [[clock_input $driver] getNet]
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  if {$input ne ""} {
    remove_unloaded_buffers $input
  }
}

# Chains as the stitch wrote them
proc read_chains {path} {
  set chains {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\d+) (\S+) (\S+)} $line -> bit length scan_in scan_out]} {
      lappend chains [list $bit $scan_in $scan_out {}]
    } elseif {[regexp {^\s+(\S+) (\S+)} $line -> name master]} {
      set chain [lindex $chains end]
      lset chain 3 [concat [lindex $chain 3] [list $name]]
      lset chains end $chain
    }
  }
  close $file
  return $chains
}

set placed_chains [read_chains $::env(REPORTS_DIR)/scan_chains.txt]

# Tree of the scan outputs
# scan_out is timed on clk in func, so every chain ends on the clk tree: the tree of the
# falling-edge sample registers, or where a level has none, the tree with the most flops.
set tree_counts {}
set falling_tree ""
foreach chain $placed_chains {
  foreach name [lindex $chain 3] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan order: the layout lacks $name"
    }
    set root [lindex [clock_path [$inst findITerm CLK]] 0]
    dict incr tree_counts $root
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      set falling_tree $root
    }
  }
}
set last_tree $falling_tree
if {$last_tree eq ""} {
  set last_tree [lindex [lsort -stride 2 -index 1 -integer -decreasing $tree_counts] 0]
}
set ordered_chains {}
set crossings 0
foreach chain $placed_chains {
  lassign $chain bit scan_in scan_out names
  set flops {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan order: chain $bit lists $name, which the layout lacks"
    }
    lappend flops $inst
  }

  # Ends of the chain as the stitch left them
  set in_port [$block findBTerm $scan_in]
  set out_port [$block findBTerm $scan_out]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan order: chain $bit has no port $scan_in or $scan_out"
  }
  set head_net [[[lindex $flops 0] findITerm SI] getNet]
  lassign [port_feed $out_port] tail tail_net

  # Members by edge and tree
  set groups {}
  foreach flop $flops {
    set edge [expr {[string match SDFL* [[$flop getMaster] getName]] ? "falling" : "rising"}]
    set path [clock_path [$flop findITerm CLK]]
    dict lappend groups [list $edge [lindex $path 0]] [list $flop $path [scan_location $flop]]
  }

  # Order of the groups
  # The chain starts and ends on the clk tree, on which scan_in and scan_out are timed in func: the
  # falling-edge flops first, or else one clk flop, then the other tree, then the rest of the clk
  # tree. Headed by a ring_clk flop, a chain's scan_in path missed the 888 ps crossing bound in flat
  # timing (run r15). Its crossing back runs into clk, the earlier tree in shift.
  set falling {}
  set clk_members {}
  set other_keys {}
  foreach key [lsort -index 1 [dict keys $groups]] {
    if {[lindex $key 0] eq "falling"} {
      lappend falling {*}[dict get $groups $key]
    } elseif {[lindex $key 1] eq $last_tree} {
      set clk_members [dict get $groups $key]
    } else {
      lappend other_keys $key
    }
  }
  set cursor [scan_location [lindex $flops 0]]
  set ordered {}
  if {[llength $falling] > 0} {
    lappend ordered {*}[walk_tree [list [lindex $falling 0 1 0]] $falling cursor]
  } elseif {[llength $other_keys] > 0 && [llength $clk_members] > 0} {
    set head [lindex [walk_tree [list $last_tree] $clk_members cursor] 0]
    lappend ordered $head
    set cursor [scan_location $head]
    set clk_members [lsearch -all -inline -not -index 0 $clk_members $head]
  }
  foreach key $other_keys {
    set members [dict get $groups $key]
    lappend ordered {*}[walk_tree [list [lindex $members 0 1 0]] $members cursor]
  }
  if {[llength $clk_members] > 0} {
    lappend ordered {*}[walk_tree [list $last_tree] $clk_members cursor]
  }
  set previous_tree ""
  foreach flop $ordered {
    set tree [lindex [clock_path [$flop findITerm CLK]] 0]
    if {$previous_tree ne "" && $tree ne $previous_tree} {
      incr crossings
    }
    set previous_tree $tree
  }

  # A chain must not end on a synchronizer's first stage, so the last flop that is none moves to
  # the end.
  for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $synchronizer_first_stage [[lindex $ordered $index] getName]]} break
  }
  if {$index < 0} {
    error "scan order: chain $bit holds only synchronizer first stages"
  }
  set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
  if {[lsort $ordered] ne [lsort $flops]} {
    error "scan order: chain $bit lost or repeated a flop"
  }

  # Stitch anew
  set old_nets {}
  foreach flop $flops {
    set pin [$flop findITerm SI]
    lappend old_nets [$pin getNet]
    $pin disconnect
  }
  set previous $head_net
  foreach flop $ordered {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }
  $tail disconnect
  $tail connect $previous
  lappend old_nets $tail_net
  foreach net [lsort -unique $old_nets] {
    remove_unloaded_buffers $net
  }
  lappend ordered_chains [list $bit $scan_in $scan_out $ordered]
}

# Chain list for the checks on the layout
set out [open $::env(REPORTS_DIR)/scan_chains_ordered.txt w]
foreach chain $ordered_chains {
  lassign $chain bit scan_in scan_out ordered
  puts $out "chain $bit [llength $ordered] $scan_in $scan_out"
  foreach flop $ordered {
    puts $out "  [$flop getName] [[$flop getMaster] getName]"
  }
}
close $out
puts "scan order: [llength $ordered_chains] chains in tree order, $crossings crossings between trees"
