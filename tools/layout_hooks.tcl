# Layout steps that the flow calls by name and that the router runs with commands of its own

# Keeps one net on a range of routing layers
proc keep_net_on_layers {net_name layers} {
  set_net_routing -layers $layers [get_nets $net_name]
}

# Extraction, setup and hold repair, legalization and an incremental detailed route on the routed database
proc repair_on_extracted_wires {setup_margin hold_margin extract_args route_args {hold_args {}}} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extract_args \
    -repair_args {-skip_pin_swap} -hold_args [list -skip_pin_swap {*}$hold_args] -route_args $route_args
}
