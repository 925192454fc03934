# Spare cell groups on a grid over the placement area, after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Placement area
# The floorplan cut the rows around every macro and its halo. The area keeps the rows inside the
# core, less placement blockages, and above the blocks named in spare_floor_masters.
set core [$block getCoreArea]
set area_bottom [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $spare_floor_masters} continue
  set halo [$inst getHalo]
  set top [expr {[[$inst getBBox] yMax] + ($halo eq "NULL" ? 0 : [$halo yMax])}]
  set area_bottom [expr {max($area_bottom, $top)}]
}
set area [list [$core xMin] $area_bottom [$core xMax] [$core yMax]]
set blockages [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

# Row spans by row index, and row orientation
array set spans {}
array set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [lindex $area 1] || [$box yMax] > [lindex $area 3]} continue
  set index [expr {[$box yMin] / $row_height}]
  lappend spans($index) [list [expr {max([$box xMin], [lindex $area 0])}] [expr {min([$box xMax], [lindex $area 2])}]]
  set row_orient($index) [$row getOrient]
}

# A piece of row, x0 to x1 on row index, inside the area less a margin, on one span and under no blockage
proc row_piece_free {index x0 x1 margin} {
  global spans blockages area row_height
  if {![info exists spans($index)]} {
    return 0
  }
  set y0 [expr {$index * $row_height}]
  set y1 [expr {$y0 + $row_height}]
  lassign $area ax0 ay0 ax1 ay1
  if {$x0 < $ax0 + $margin || $x1 > $ax1 - $margin || $y0 < $ay0 + $margin || $y1 > $ay1 - $margin} {
    return 0
  }
  set inside 0
  foreach span $spans($index) {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  foreach box $blockages {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# Group layout
# Cells go into spare_group_rows rows, each to the row that is shortest so far, after as many tie
# cells as the group's inputs need at spare_tie_fanout each.
set inputs 0
foreach {label master_name} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [list $label [$mterm getName]] ni $spare_clock_pins} {
      incr inputs
    }
  }
}
set tie_count [expr {int(ceil(double($inputs) / $spare_tie_fanout))}]
set members {}
for {set tie 0} {$tie < $tie_count} {incr tie} {
  lappend members tie_$tie $spare_tie
}
lappend members {*}$spare_cells
set row_widths [lrepeat $spare_group_rows 0]
set layout {}
foreach {label master_name} $members {
  set width [[$db findMaster $master_name] getWidth]
  set shortest [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
  lappend layout [list $label $master_name [lindex $row_widths $shortest] $shortest $width]
  lset row_widths $shortest [expr {[lindex $row_widths $shortest] + $width}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]
set group_height [expr {$spare_group_rows * $row_height}]

# Whole group free with its lower left corner at x on row index
proc group_free {x index margin} {
  global layout
  foreach item $layout {
    lassign $item label master_name dx row width
    if {![row_piece_free [expr {$index + $row}] [expr {$x + $dx}] [expr {$x + $dx + $width}] $margin]} {
      return 0
    }
  }
  return 1
}

# Standard cells from global placement, binned for the overlap count
set bin_size [expr {int(5.0 * $dbu)}]
array set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / $bin_size}],[expr {[$box yMin] / $bin_size}]"
  lappend bins($key) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc group_overlap {x index} {
  global bins bin_size row_height group_width group_height
  set y [expr {$index * $row_height}]
  set x1 [expr {$x + $group_width}]
  set y1 [expr {$y + $group_height}]
  set overlap 0.0
  for {set bx [expr {$x / $bin_size - 1}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y / $bin_size - 1}]} {$by <= $y1 / $bin_size} {incr by} {
      if {![info exists bins($bx,$by)]} continue
      foreach box $bins($bx,$by) {
        lassign $box cx0 cy0 cx1 cy1
        set dx [expr {min($x1, $cx1) - max($x, $cx0)}]
        set dy [expr {min($y1, $cy1) - max($y, $cy0)}]
        if {$dx > 0 && $dy > 0} {
          set overlap [expr {$overlap + double($dx) * $dy}]
        }
      }
    }
  }
  return $overlap
}

# Free place for a group near a point in dbu
# Candidates lie on every row and every spare_search_step within a growing reach. Among the free
# ones near the closest, the group takes the one that overlaps the placed cells least, so that
# detailed placement moves few cells.
proc group_place {x y} {
  global spare_search spare_search_step spare_pitch spare_edge_margin dbu row_height site_width
  global group_width group_height area
  set margin [expr {round($spare_edge_margin * $dbu)}]
  set step [expr {$site_width * max(1, round($spare_search_step * $dbu / $site_width))}]
  set origin_x [lindex $area 0]
  for {set reach [expr {$spare_search * $dbu}]} {$reach <= 2 * $spare_pitch * $dbu} {set reach [expr {2 * $reach}]} {
    set found {}
    set centre_x [expr {$x - $group_width / 2}]
    set centre_index [expr {round(($y - $group_height / 2.0) / $row_height)}]
    set rows [expr {int($reach / $row_height)}]
    for {set index [expr {$centre_index - $rows}]} {$index <= $centre_index + $rows} {incr index} {
      set first [expr {$origin_x + $site_width * round(($centre_x - $reach - $origin_x) / $site_width)}]
      for {set left $first} {$left <= $centre_x + $reach} {incr left $step} {
        if {![group_free $left $index $margin]} continue
        set distance [expr {abs($left - $centre_x) + abs($index - $centre_index) * $row_height}]
        lappend found [list $distance $left $index]
      }
    }
    if {[llength $found] == 0} continue
    set found [lsort -real -index 0 $found]
    set nearest [lindex $found 0 0]
    set best ""
    foreach candidate $found {
      lassign $candidate distance left index
      if {$distance > $nearest + $spare_search_step * $dbu * 4} break
      set overlap [group_overlap $left $index]
      if {$best eq "" || $overlap < [lindex $best 0]} {
        set best [list $overlap $left $index]
      }
    }
    return [lrange $best 1 2]
  }
  return ""
}

proc group_centre {place} {
  global row_height group_width group_height
  lassign $place left index
  list [expr {$left + $group_width / 2.0}] [expr {$index * $row_height + $group_height / 2.0}]
}

# Grid
# Each cell of the grid is at most spare_pitch on a side, and its group stands as near its middle
# as the rows allow.
lassign $area ax0 ay0 ax1 ay1
set columns [expr {int(ceil(($ax1 - $ax0) / ($spare_pitch * $dbu)))}]
set grid_rows [expr {int(ceil(($ay1 - $ay0) / ($spare_pitch * $dbu)))}]
set groups {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$ax0 + ($column + 0.5) * ($ax1 - $ax0) / $columns}]
    set y [expr {$ay0 + ($row + 0.5) * ($ay1 - $ay0) / $grid_rows}]
    set place [group_place $x $y]
    if {$place eq ""} continue
    lassign [group_centre $place] gx gy
    set near 0
    foreach other $groups {
      lassign [group_centre $other] ox oy
      if {abs($gx - $ox) + abs($gy - $oy) < $spare_pitch * $dbu / 2} {
        set near 1
      }
    }
    if {!$near} {
      lappend groups $place
    }
  }
}
set grid_groups [llength $groups]

# Points of the area, one every micron along every fourth row
set samples {}
foreach index [lsort -integer [array names spans]] {
  if {$index % 4} continue
  set y [expr {$index * $row_height + $row_height / 2}]
  foreach span $spans($index) {
    lassign $span x0 x1
    for {set x $x0} {$x < $x1} {incr x $dbu} {
      if {[row_piece_free $index $x [expr {$x + 1}] 0]} {
        lappend samples [list $x $y]
      }
    }
  }
}

proc farthest_sample {} {
  global samples groups
  set centres [lmap place $groups { group_centre $place }]
  set worst -1
  set worst_point ""
  foreach point $samples {
    lassign $point x y
    set nearest inf
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point $point
    }
  }
  list $worst {*}$worst_point
}

# Groups where the grid leaves points out of reach
# A grid point on a macro moves its group to the nearest free rows, which can leave the far side
# of a channel between macros out of reach. A group goes to each such point in turn.
set reach [expr {($spare_reach - $spare_reach_margin) * $dbu}]
while {1} {
  lassign [farthest_sample] worst x y
  if {$worst <= $reach} break
  set place [group_place $x $y]
  if {$place eq "" || $place in $groups || [llength $groups] > 4 * $grid_groups} {
    error [format "spares: no group within %.1f um of (%.2f, %.2f) um" [expr {$worst / $dbu}] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  lappend groups $place
}

# Cells, ties and nets
set clock_net [$block findNet $spare_clock_net]
if {$clock_net eq "NULL"} {
  error "spares: no clock net $spare_clock_net"
}
set created 0
set ties 0
set group 0
foreach place $groups {
  lassign $place left index
  set instances {}
  foreach item $layout {
    lassign $item label master_name dx row width
    set name $spare_prefix${group}_$label
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient $row_orient([expr {$index + $row}])
    $inst setLocation [expr {$left + $dx}] [expr {($index + $row) * $row_height}]
    $inst setPlacementStatus PLACED
    dict set instances $label $inst
    incr created
  }

  # Every input tied low, spare_tie_fanout to a tie
  set loads {}
  foreach {label master_name} $spare_cells {
    set inst [dict get $instances $label]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {[list $label $pin] in $spare_clock_pins} {
          $iterm connect $clock_net
        } else {
          lappend loads $iterm
        }
      }
    }
  }
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set tie_inst [dict get $instances tie_$tie]
    set net [odb::dbNet_create $block $spare_prefix${group}_low_$tie]
    [lindex [lmap iterm [$tie_inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] connect $net
    foreach iterm [lrange $loads [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    incr ties
  }

  # Held from repair and tie sharing, all but the flop, which the clock tree must be free to take
  dict for {label inst} $instances {
    if {$label ni [lmap pin $spare_clock_pins { lindex $pin 0 }]} {
      $inst setDoNotTouch 1
    }
  }
  incr group
}
global_connect

# Share of the level's standard cells
set standard 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  if {[string match $spare_prefix* [$inst getName]]} continue
  incr standard
}
set gates [expr {$created - $ties}]
lassign [farthest_sample] worst
puts [format "spares: %d groups (%d on the grid), %d cells and %d ties, %.2f%% of %d standard cells, farthest point %.1f um from a group" \
  [llength $groups] $grid_groups $gates $ties [expr {100.0 * $gates / $standard}] $standard [expr {$worst / $dbu}]]
if {$gates < $spare_share * $standard} {
  error "spares: $gates cells are less than [expr {100 * $spare_share}]% of $standard"
}
