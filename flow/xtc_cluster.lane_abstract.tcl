# Planning views of the lane for the cluster floorplan, from the lane's placed database
# The abstract's pins are the lane's own. Its blockages are replaced afterwards by
# flow/cluster_lane_abstract.py, since an unrouted lane says little about the layers it will fill.
source flow/xtc_lane.settings.tcl
source flow/read_libraries.tcl
read_db $::env(LANE_DB)
read_sdc $::env(LANE_SDC)
source $platform/setRC.tcl

write_abstract_lef -bloat_factor 0 $::env(LANE_VIEWS)/xtc_lane.raw.lef

# Timing view at SS
# Written with ideal drivers and no source latency, since either would be counted into every arc.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
estimate_parasitics -placement
write_timing_model -library_name xtc_lane_ss $::env(LANE_VIEWS)/xtc_lane_ss.lib
