# Grid rebuilt on a routed cluster, for a drop trial on that placement
source flow/xtc_cluster.settings.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(LAYOUT_THREADS)
read_db $::env(GRID_TRIAL_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Floorplan figures that the grid script reads
set receiver [$block findInst u_rx]
set receiver_x [expr {double([lindex [$receiver getOrigin] 0]) / $dbu}]
set receiver_width [expr {double([[$receiver getMaster] getWidth]) / $dbu}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# Old grid and its pins
foreach name {VDD VSS VDDA} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
  }
}

source $::env(GRID_TRIAL_SCRIPT)
write_def $::env(GRID_TRIAL_DEF)
