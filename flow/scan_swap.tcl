# Scan twins in place of the plain flops, after the floorplan
set block [ord::get_db_block]
set db [ord::get_db]
set scan_port [[$block findBTerm scan_en] getNet]

# Scan enable net
# The flops take the clock gates' test enable: scan_en itself in the lane, and in the top the
# enable that its register passes on.
set gate_enables {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend gate_enables [[$inst findITerm SE] getNet]
}
set gate_enables [lsort -unique $gate_enables]
if {[llength $gate_enables] != 1} {
  error "scan swap: the clock gates' test enables are on [llength $gate_enables] nets, not one"
}
set scan_enable [lindex $gate_enables 0]
puts "scan swap: scan enable net [$scan_enable getName]"
set swapped 0
set kept {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF(H|L)QN(x[0-9]+_ASAP7_75t_\w+)$} [$master getName] -> edge size]} continue
  set twin [$db findMaster SDF$edge$size]

  # The register that takes scan_en stays plain, since its output is the scan enable.
  if {[[$inst findITerm D] getNet] eq $scan_port} {
    lappend kept [$inst getName]
    continue
  }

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
puts "scan swap: $swapped flops, kept plain: [join $kept { }]"
