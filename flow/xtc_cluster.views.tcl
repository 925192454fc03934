# Timing view of the routed cluster at one corner (VIEW_CORNER: ss, tt or ff), and its abstract at SS
# With several corners loaded the fast view would take the slow corner's delays, so each corner is
# written in a session of its own.
set corner $::env(VIEW_CORNER)
set library_corner [string toupper $corner]
source flow/xtc_cluster.settings.tcl
source flow/read_libraries.tcl
read_liberty views/rx_macro_$corner.lib
read_liberty $::env(LANE_VIEWS)/xtc_lane_$corner.lib
read_db $::env(RESULTS_DIR)/final.odb
set_thread_count $::env(LAYOUT_THREADS)

# Constraints and parasitics
# VIEW_SDC is the func SDC without its set_driving_cell lines, which the model would count into
# every arc from an input.
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
read_spef $::env(RESULTS_DIR)/final.spef

# Abstract
# Every layer that holds shapes is closed over the whole die, and the pins stay open: the signal
# pins on the die's edges and the supply straps on M9.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# Derates
# The chip derates the cluster's arcs by 5% as it does every cell, so the view leaves that out. The
# memories and the receive macro keep the 5% beyond it that their typical-only views take. The
# lanes' own views already carry it for their memories.
unset_timing_derate
foreach cell {fakeregfile_64x64 rx_macro} {
  set_timing_derate -early -cell_delay 0.95 [get_lib_cells */$cell]
  set_timing_derate -late -cell_delay 1.05 [get_lib_cells */$cell]
}

# Timing view, without source latency, which would be counted into every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xtc_cluster_$corner $::env(VIEW_LIB)
