# Layout settings of the lane partition, by stage

# Libraries
set vt_flavours {R L SL}
set dont_use_cells {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# Floorplan
set core_utilization 0.52
set aspect_ratio 2.5
set core_margin 1.08
# Die width in steps of 8 sites, which is also 9 M5 tracks, so that lanes placed side by side keep their tracks
set die_width_step 0.432
# Die height in steps of 8 rows, which is also 45 M4 tracks
set die_height_step 2.16
set macro_halo 2.0
set sample_pin_pitch 0.096
set clock_pin_gap 1.0
set pin_layer_horizontal_edges M5
set pin_layer_vertical_edges M4

# Routing layers
set min_routing_layer M2
set max_routing_layer M6

# M6 kept free for the top: one band in every period, across the whole die
set reserved_layer M6
set reserved_period 8.64
set reserved_band 2.88
set reserved_offset 4.32

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
# Two M6 pairs in every period, both clear of the reserved band
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_pitch 2.7
set m5_strap_offset 0.3
set memory_strap_pitch 1.08
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 8.64
set m6_strap_offsets {0.48 2.48}

# Scan
set scan_chains 4
set scan_first_chain 0
set scan_band_height 4.32
set synchronizer_first_stage {*.stage1$*}

# Placement
set place_density 0.60

# Spare cells, after global placement
# Groups stand at the middle of the cells of a grid over the placement area, each cell at most
# spare_pitch on a side. Every point of a cell then lies within spare_pitch of its grid point along
# x plus y, and the 3 um left of the 25 um reach let a group move off a halo or a channel. Points
# still out of reach get a group of their own.
set spare_prefix spare_
set spare_reach 25.0
set spare_reach_margin 1.0
set spare_pitch 22.0
set spare_edge_margin 2.0
set spare_search 6.0
set spare_search_step 0.54
set spare_group_rows 3
set spare_share 0.01
# The logic's most used sizes of each type, all RVT, which most of the logic is. The library has no
# mux, so AO22 stands in for one, beside AO32, the most used gate after the inverter.
set spare_cells {
  inverter_0 INVx1_ASAP7_75t_R inverter_1 INVx1_ASAP7_75t_R buffer BUFx2_ASAP7_75t_R
  nand NAND2x1_ASAP7_75t_R nor NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R
  xor XOR2x2_ASAP7_75t_R ao22 AO22x1_ASAP7_75t_R ao32 AO32x1_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R clock_gate ICGx1_ASAP7_75t_R
}
set spare_clock_pins {{flop CLK}}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 16
# Blocks below the placement area
set spare_floor_masters {}

# Timing from the clock tree on
set timing_corners {SS FF}
# The capture constraints hold every path of shift, and the scan enable's tree and the functional
# paths in test as well, so they stand in for shift here.
set timing_modes {func constraints/xtc_lane.func.sdc capture constraints/xtc_lane.capture.sdc}

# Clock tree
# The platform prices clock wires at 51 ohm/um, where the tree's M4 and M5 have about 20.
set clock_estimate_layer M5
set clock_trunk_layers M4-M5
# Clock cells are SLVT. A faster tree is a shorter one, and the 5% derates spread it less.
set clock_trunk_cell BUFx16f_ASAP7_75t_SL
set clock_tap_cell BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# Eight taps of 31 x 39 um, each with about 600 sinks
set clock_region_size 40.0
set clock_tree_options {-no_timing}
set clock_gate_min_sinks 16
set clock_gate_max_sinks 200
# Taps are balanced by their size and by delay cells in front of them.
set clock_tap_sizes {
  BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
}
set clock_delay_cell BUFx2_ASAP7_75t_SL
set clock_delay_limit 12
set clock_balance_tolerance 3.0

# Repair after the clock tree
set setup_margin 5.0
set hold_margin 10.0

# Routing
# Share of each layer's capacity that global routing leaves for detailed routing
set global_route_adjustments {M2-M6 0.25}
set detailed_route_time_limit 3000

# Fill
set filler_cells {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# Metal-only changes on the routed layout
# The changed nets route on M2 to M4 alone, so that V4 and every layer above stay as they are.
set change_min_layer M2
set change_max_layer M4
