# Static drop on VDDA of the routed cluster, fed from its bumps alone
# openroad -exit scripts/vdda_drop.tcl, with VDDA_DEF (the routed layout), VDDA_REPORT and
# optionally VDDA_POWER_MW set. The bump map is the flow's own.

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set layout [setting VDDA_DEF build/xtc_cluster/final.def]
set report [setting VDDA_REPORT build/xtc_cluster/reports/vdda_drop.txt]
# The receive macro draws 80 mW from VDDA at the core voltage of 0.7 V (the specification, Receive macro).
set power_mw [setting VDDA_POWER_MW 80.0]
set supply 0.7
set limit_pct 2.0
# A bump lands on the M9 straps under a pad of this size.
set pad_size 16.0

source flow/xtc_cluster.settings.tcl
foreach file [list $layout] {
  if {![file readable $file]} {
    puts "VDDA FAIL: $file is missing"
    exit 1
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef views/rx_macro.lef
read_lef [setting LANE_LEF build/xtc_lane/views/xtc_lane.lef]
read_def $layout

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set net [$block findNet VDDA]
if {$net eq "NULL"} {
  puts "VDDA FAIL: the database has no VDDA net"
  exit 1
}

# Sheet resistances
# Ohms a square, from the platform's per-micron values at each layer's minimum width. The kit
# gives M8 and M9 none, so they take M7's.
set sheets {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401}
set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer ohms} [dict merge $sheets $cuts] {
  [$tech findLayer $layer] setResistance $ohms
}

# Load
set receiver [$block findInst u_rx]
if {$receiver eq "NULL"} {
  puts "VDDA FAIL: no receive macro u_rx"
  exit 1
}
set_pdnsim_net_voltage -net VDDA -voltage $supply
foreach inst [$block getInsts] {
  psm::set_inst_power $inst [sta::cmd_scene] 0.0
}
psm::set_inst_power $receiver [sta::cmd_scene] [expr {$power_mw / 1000.0}]

# Sources
# The net's pins become plain wires, and the VDDA bumps' footprints on its M9 straps become its
# only pins, so the solver feeds the grid at the bumps and nowhere else.
set mesh_layer [$tech findLayer M9]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set straps {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $mesh_layer} {
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net vdda_bumps]
}
set pin [odb::dbBPin_create $port]
set half [expr {round($pad_size / 2 * $dbu)}]
set sources 0
foreach bump $bumps {
  lassign $bump bump_net x y
  if {$bump_net ne "VDDA"} continue
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    set bx0 [expr {max($x0, $cx - $half)}]
    set by0 [expr {max($y0, $cy - $half)}]
    set bx1 [expr {min($x1, $cx + $half)}]
    set by1 [expr {min($y1, $cy + $half)}]
    if {$bx0 < $bx1 && $by0 < $by1} {
      odb::dbBox_create $pin $mesh_layer $bx0 $by0 $bx1 $by1
      incr sources
    }
  }
}
$pin setPlacementStatus FIRM
if {$sources == 0} {
  puts "VDDA FAIL: no VDDA bump lands on a VDDA strap"
  exit 1
}

# Analysis
set voltages [file rootname $report].voltage.csv
file mkdir [file dirname $report]
analyze_power_grid -net VDDA -voltage_file $voltages

# Worst node
set lowest $supply
set where ""
set stream [open $voltages]
gets $stream
while {[gets $stream line] >= 0} {
  set fields [split $line ,]
  set volts [lindex $fields end]
  if {![string is double -strict $volts]} {
    puts "VDDA FAIL: unreadable line in $voltages: $line"
    exit 1
  }
  if {$volts < $lowest} {
    set lowest $volts
    set where [lrange $fields 0 end-1]
  }
}
close $stream
set drop_mv [expr {($supply - $lowest) * 1000.0}]
set drop_pct [expr {100.0 * ($supply - $lowest) / $supply}]
set line [format "VDDA drop %.2f mV, %.2f%% of %.2f V (limit %.1f%%), %.1f mW from %d bump pieces, worst at %s" \
  $drop_mv $drop_pct $supply $limit_pct $power_mw $sources [join $where " "]]
set out [open $report w]
puts $out $line
close $out
puts $line
if {$drop_pct > $limit_pct} {
  puts "VDDA FAIL"
  exit 1
}
puts "VDDA PASS"
