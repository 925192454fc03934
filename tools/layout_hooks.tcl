# Layout steps that the flow calls by name and that the router runs with commands of its own

# Keeps one net on a range of routing layers
proc keep_net_on_layers {net_name layers} {
  set_net_routing -layers $layers [get_nets $net_name]
}

# Extraction, setup and hold repair, legalization and an incremental detailed route on the routed database
proc repair_on_extracted_wires {setup_margin hold_margin extract_args route_args {hold_args {}}} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extract_args \
    -repair_args {-skip_pin_swap} -hold_args [list -skip_pin_swap -hold_missed_only {*}$hold_args] \
    -route_args $route_args
}

# Hold repair of the ends under the margin alone
# Left to itself the router pads ends that already meet the margin, against coupling that no limit
# asks for: 2,847 buffers on the global routes of run t5 where no end missed.
proc repair_hold {hold_margin args} {
  repair_timing -hold -skip_pin_swap -hold_margin $hold_margin -hold_missed_only {*}$args
}

# The grid with a strap wherever a rail runs on past half a pitch beyond its last strap
# Without them a memory's clock buffers at a row end beside its halo hang on up to 5 um of rail,
# which set the top's worst drop in runs r12 and r18.
proc build_power_grid {} {
  pdngen -feed_rail_ends
}
