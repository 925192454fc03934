# Planning views of the lane for the cluster, from the lane's placed database, one corner a session
# With several corners loaded, every view would get the slow corner's clock to output, so each
# corner (LANE_CORNER: ss, tt or ff) is written in a session of its own. The abstract's pins are the
# lane's own. Its blockages are replaced afterwards by flow/cluster_lane_abstract.py, since an
# unrouted lane says little about the layers it will fill.
set corner [expr {[info exists ::env(LANE_CORNER)] ? $::env(LANE_CORNER) : "ss"}]
set library_corner [string toupper $corner]
set timing_view_session 1
source flow/xtc_lane.settings.tcl
source flow/read_libraries.tcl
read_db $::env(LANE_DB)
read_sdc $::env(LANE_SDC)
source $platform/setRC.tcl

if {$corner eq "ss"} {
  write_abstract_lef -bloat_factor 0 $::env(LANE_VIEWS)/xtc_lane.raw.lef
}

# Derates
# The cluster's constraints derate the lane's arcs by 5% as they do every cell, so the view leaves
# that out. The memory keeps the 5% beyond it that its typical-only view takes.
unset_timing_derate
set_timing_derate -early -cell_delay 0.95 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.05 [get_lib_cells */fakeregfile_64x64]

# Timing view, without source latency, which would be counted into every arc
set_clock_latency -source 0 [all_clocks]
estimate_parasitics -placement
write_timing_model -library_name xtc_lane_$corner $::env(LANE_VIEWS)/xtc_lane_$corner.lib
