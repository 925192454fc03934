# Scan chains by location, after a first global placement
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "the block has no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {block flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$flop getName]_scan]
    $pin connect $net
  }
  return $net
}

# The tie cell and buffers that held scan_out low until now go once nothing reads them.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} return
    lappend drivers [$pin getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

# Flops by place
set flops {}
# Spare flops stay off the chains.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF(H|L)x} $master -> edge] || [string match $spare_prefix* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops [list $inst $edge $x $y]
}
set flops [lsort -real -index 2 $flops]
set count [llength $flops]

# Chains
# The block is cut into as many columns of equal flop count as there are chains. Each chain
# runs up its column in bands, west to east and back, so it starts near scan_in on the south
# edge and ends near scan_out on the north edge. Falling-edge flops head their chain. The
# chains take the scan ports from scan_first_chain on.
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set bit [expr {$scan_first_chain + $chain}]

  # Order within the column: falling edge first, then bands from south to north
  set ordered {}
  foreach edge {L H} {
    set keyed {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst flop_edge x y
      if {$flop_edge ne $edge} continue
      set band [expr {int(floor($y / $scan_band_height))}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $inst $band $along]
    }
    foreach item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend ordered [lindex $item 0]
    }
  }

  # A chain must not end on a synchronizer's first stage, so such a flop moves forward.
  set end [expr {[llength $ordered] - 1}]
  while {$end > 0 && [string match $synchronizer_first_stage [[lindex $ordered end] getName]]} {
    set ordered [lreplace $ordered $end-1 $end [lindex $ordered end] [lindex $ordered $end-1]]
    incr end -1
  }

  # Scan input, each flop in turn, scan output
  set previous [port_net $block "scan_in\[$bit\]"]
  foreach flop $ordered {
    set pin [$flop findITerm SI]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $previous
    set previous [output_net $block $flop]
  }
  set port [$block findBTerm "scan_out\[$bit\]"]
  if {$port eq "NULL"} {
    error "the block has no port scan_out\[$bit\]"
  }
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL"} {
    remove_unloaded $old
  }
  lappend chains $ordered
}

# Chain list for the shift simulation
set out [open $::env(REPORTS_DIR)/scan_chains.txt w]
set bit $scan_first_chain
foreach ordered $chains {
  puts $out "chain $bit [llength $ordered] scan_in\[$bit\] scan_out\[$bit\]"
  foreach flop $ordered {
    puts $out "  [$flop getName] [[$flop getMaster] getName]"
  }
  incr bit
}
close $out
puts "scan stitch: $count flops in [llength $chains] chains"
