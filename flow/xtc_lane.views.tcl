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
# scan_en keeps its checks in the view, so that the cluster times it into the lane in test, where
# its register drives it. In func test_mode holds it low at the cluster.
unset_case_analysis [get_ports scan_en]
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

# Timing view, without source latency, which would be counted into every arc
# The lane's derates stay. write_timing_model puts them into the checks at the inputs, which the
# cluster can't derate, and writes the arcs to the outputs and the clock tree paths plain, which the
# cluster derates like every cell. Without them the top read the inputs 8 to 43 ps better than flat
# timing (run v1).
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xtc_lane_$corner $views/xtc_lane_$corner.lib

# Checks of the reset synchronizers' first stages
# The cluster bounds ring_rst_n, and rst_n into the ring_clk domain, by one clk period with
# -ignore_clock_latency, but a check at an input counts from the lane's clock pin, so it would take
# the lane's own insertion off that bound (about 190 ps at SS). Those first stages are therefore
# written once more with no clock latency, and flow/lane_view_resets.py takes the checks of the
# two reset pins from that view.
set first_stages {}
foreach {port clock} {ring_rst_n {clk ring_clk} rst_n ring_clk} {
  foreach pin [get_fanout -from [get_ports $port] -endpoints_only] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"] {
      foreach found [get_property $clock_pin clocks] {
        if {[get_name $found] in $clock} {
          lappend first_stages $clock_pin
          break
        }
      }
    }
  }
}
if {[llength $first_stages] != 3} {
  error "expected three reset first stages, found [lmap pin $first_stages { get_full_name $pin }]"
}
puts "reset first stages: [lmap pin $first_stages { get_full_name $pin }]"
set_clock_latency 0 $first_stages
write_timing_model -library_name xtc_lane_$corner $views/xtc_lane_$corner.resets.lib
