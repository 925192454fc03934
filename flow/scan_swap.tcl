# Scan twins in place of the plain flops, after the floorplan
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF(H|L)QN(x[0-9]+_ASAP7_75t_\w+)$} [$master getName] -> edge size]} continue
  set twin [$db findMaster SDF$edge$size]

  set name [$inst getName]
  set orient [$inst getOrient]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$pin getNet] eq "NULL"} continue
    dict set nets [[$pin getMTerm] getName] [$pin getNet]
  }

  # The twin has two more pins, which swapMaster refuses, so the flop is rebuilt under its own name.
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  incr swapped
}

global_connect
puts "scan swap: $swapped flops"
