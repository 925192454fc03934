# Picture of a metal-only change: the cells around the changed nets, and the wires of those nets alone
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Every other net's wires go, in this session only, so that the patch's wires stand out
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set in [open $::env(PICTURE_NETS)]
set changed [split [string trim [read $in]] "\n"]
close $in
set area {}
foreach net [$block getNets] {
  if {[$net getName] in $changed} {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  } elseif {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[llength $area] == 0} {
  error "picture: no changed net has wires"
}
set margin [expr {3 * $dbu}]
set x0 [expr {([tcl::mathfunc::min {*}[lmap {a b c d} $area {set a}]] - $margin) / double($dbu)}]
set y0 [expr {([tcl::mathfunc::min {*}[lmap {a b c d} $area {set b}]] - $margin) / double($dbu)}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap {a b c d} $area {set c}]] + $margin) / double($dbu)}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap {a b c d} $area {set d}]] + $margin) / double($dbu)}]

# Display
# The supply grid and the cells' own metal are hidden, and the cells show with their names.
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni {M2 V2 M3 V3 M4}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
lappend options -display_option {Instances/Physical/* false}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}
lappend options -display_option {Misc/Instances/Names true}
save_image -area [list $x0 $y0 $x1 $y1] -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
puts "picture: ($x0, $y0) to ($x1, $y1) um"
