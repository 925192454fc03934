# Power grid of the cluster: VDD and VSS mesh on M8 and M9 down to the lanes and the strip,
# VDDA and VSS on their own M9 straps over the receive macro

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {^u_rx$} -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA

# Mesh positions
# M9 straps come in VDD and VSS pairs centred on the bump columns, which are 10 um multiples from
# the macro's centre. Over the macro each VSS strap stays where the core has one, so that the two
# join across the halo, and VDDA takes the place of VDD. pdngen's offsets are to strap centres.
# The drop analysis draws the macro's whole current from the middle of each of its M8 bars, so a
# VDDA and VSS pair stands right over the macro's centre line.
set mesh_centre [expr {$receiver_x + $receiver_width / 2}]
set pair_half [expr {($mesh_strap_width + $mesh_strap_spacing) / 2}]
set mesh_offset [expr {fmod($mesh_centre - $pair_half - $core_margin, $mesh_strap_pitch)}]
# Over the macro the straps start with a VSS strap at its west edge, so that each slice has VSS
# straps at both its ends and the macro row's outer VSS bumps land on their own net.
set receiver_mesh_offset [expr {fmod($mesh_centre - 3 * $pair_half - $receiver_x, $mesh_strap_pitch)}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -offset $m5_strap_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -spacing $mesh_strap_spacing \
  -pitch $mesh_strap_pitch -offset $m8_strap_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width -spacing $mesh_strap_spacing \
  -pitch $mesh_strap_pitch -offset $mesh_offset -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# Lanes
# Their supply pins are M6 stripes across the whole width, which the M7 straps cross.
define_pdn_grid -name lanes -macro -cells xtc_lane -voltage_domains CORE -halo 0
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Memories
# Their supply pins are M4 bars across the whole width, and each memory draws about 6 mW in one
# spot, so denser M5, M6 and M7 straps over it take the current up to M8. With the core's M7
# pitch alone, a memory 8.4 um wide had one M7 strap of each net over it or none. At four times
# the core's M6 and M7 density the strip's tree stage failed global routing between the memory
# pairs, so the memories take twice the core's.
define_pdn_grid -name memories -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo $memory_halo
add_pdn_stripe -grid memories -layer M5 -width $m5_strap_width -pitch $memory_strap_pitch -offset $memory_strap_offset
add_pdn_stripe -grid memories -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $memory_m6_pitch -offset $m6_strap_offset
add_pdn_stripe -grid memories -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $memory_m7_pitch -offset $m7_strap_offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid memories -layers {M7 M8}

# Receive macro
define_pdn_grid -name receiver -macro -instances {^u_rx$} -voltage_domains CORE -halo 0
add_pdn_stripe -grid receiver -layer M9 -width $mesh_strap_width -spacing $mesh_strap_spacing \
  -pitch $mesh_strap_pitch -offset $receiver_mesh_offset -nets {VSS VDDA}
add_pdn_connect -grid receiver -layers {M8 M9} -cut_pitch $v8_cut_pitch

build_power_grid

# VSS across the halo
# pdngen leaves the receive macro's VSS straps apart from the core's, so each pair of straps that
# share a column is joined by a piece of M9 over the halo.
set mesh_layer [[$db getTech] findLayer M9]
set lower {}
set upper {}
set ground [$block findNet VSS]
foreach wire [$ground getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $mesh_layer} continue
    if {[$box yMax] <= round($core_bottom * $dbu)} {
      dict set lower [$box xMin] $box
    } else {
      dict set upper [$box xMin] $box
    }
  }
}
set bridges 0
set wire [lindex [$ground getSWires] 0]
dict for {x box} $lower {
  if {![dict exists $upper $x]} continue
  set above [dict get $upper $x]
  odb::dbSBox_create $wire $mesh_layer $x [$box yMax] [$box xMax] [$above yMin] STRIPE
  incr bridges
}
if {$bridges == 0} {
  error "no VSS strap over the receive macro lines up with one of the core"
}
puts "pdn: $bridges VSS bridges over the receive macro's halo"

# Pins over the receive macro
# pdngen gives the macro grid's straps pins only where they meet the die's edge. Each VDDA and VSS
# strap over the macro gets a pin along its whole length, as the core's straps have, where the
# bumps land.
set strap_pins 0
foreach net_name {VDDA VSS} {
  set net [$block findNet $net_name]
  set port [lindex [$net getBTerms] 0]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $mesh_layer} continue
      if {[$box yMax] > round($core_bottom * $dbu)} continue
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $mesh_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr strap_pins
    }
  }
}
puts "pdn: $strap_pins strap pins over the receive macro"

foreach net {VDD VSS VDDA} {
  check_power_grid -net $net -floorplanning
}
