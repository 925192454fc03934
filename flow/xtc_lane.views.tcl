# Timing view at one corner (LANE_CORNER: ss, tt or ff) and the abstract of the routed lane
# With several corners loaded, every view would get the slow corner's clock to output, so each
# corner is written in a session of its own. The clock ports get no driver in this session.
set corner $::env(LANE_CORNER)
set library_corner [string toupper $corner]
set timing_view_session 1
source flow/xtc_lane.settings.tcl
source flow/read_libraries.tcl
source flow/xtc_lane.insertion.tcl
read_db $::env(RESULTS_DIR)/final.odb
set clock_tree_built 1
read_sdc constraints/xtc_lane.func.sdc
source $platform/setRC.tcl
read_spef $::env(RESULTS_DIR)/final.spef
set views $::env(RESULTS_DIR)/views

if {$corner eq "ss"} {
  write_abstract_lef -bloat_factor 0 $views/xtc_lane.raw.lef
}

# Clock insertion and slew at the register and memory clock pins at this corner
set out [open $views/clock_$corner.txt w]
puts $out [report_insertion]
puts $out [report_clock_pin_slew]
close $out

# Derates
# The cluster's constraints derate the lane's arcs by 5% as they do every cell, so the view leaves
# that out. The memory keeps the 5% beyond it that its typical-only view takes.
unset_timing_derate
set_timing_derate -early -cell_delay 0.95 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.05 [get_lib_cells */fakeregfile_64x64]

# Timing view, without source latency, which would be counted into every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xtc_lane_$corner $views/xtc_lane_$corner.lib
