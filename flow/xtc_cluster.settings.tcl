# Layout settings of the cluster top, by stage

# Libraries
set vt_flavours {R L SL}
set dont_use_cells {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# Floorplan
set core_margin 1.08
set side_margin 3.0
# From the lanes' north edges to the die's north edge, for the top's logic and memories
set strip_height 36.0
# The receive macro's origin goes on a multiple of 0.24 um, where its M5 pins sit on M5 tracks
# and its M8 supply stripes on M8 tracks.
set macro_step 0.24
set macro_halo 5.0
# A lane's origin goes on one M5 track across and on both the M4 and M6 pitches up, so that its
# pins and reserved bands sit on the top's tracks.
set lane_step_x 0.048
set lane_step_y 0.192
set channel_limit 12.0
set pin_layer_horizontal_edges M5
set pin_layer_vertical_edges M4

# Memories
# Instance name prefixes, west to east along the north edge, in back-to-back pairs with their
# pins facing outward. Each gap between pairs holds the logic on two pin edges, the copies'
# aligners among it, and the memories' hold buffers.
set memory_order {
  u_history.g_copy[0] u_history.g_copy[1] u_history.g_copy[2] u_history.g_copy[3]
  u_xsearch.g_memory[0] u_xsearch.g_memory[1] u_xsearch.g_memory[2]
  u_history.g_copy[4] u_history.g_copy[5] u_history.g_copy[6] u_history.g_copy[7]
}
# Memories a group, in the same order
set memory_groups {2 2 2 1 2 2}
set memory_gap 14.04
set memory_halo 2.0
set lane_halo 1.0

# Routing layers
set min_routing_layer M2
set max_routing_layer M7

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_pitch 5.4
# The M5 straps' phase decides how many of each net reach the rails in the strip's channels between
# memories. At an offset of 0.3 um one channel kept a single VSS strap, and VSS read 2.41% there in
# sign-off (run r5). On r5's placement with the grid rebuilt, offsets of 1.65, 2.3 and 3.0 um read
# 1.85/1.56%, 1.77/1.71% and 1.81/1.93% for VSS/VDD. Straps every 2.7 um read 1.77/1.42% but failed
# global routing in the strip (run r6).
set m5_strap_offset 2.3
set memory_strap_pitch 1.08
set memory_strap_offset 0.3
set memory_m6_pitch 4.32
set memory_m7_pitch 5.4
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 8.64
set m6_strap_offset 0.48
set m7_strap_width 0.544
set m7_strap_spacing 0.544
set m7_strap_pitch 10.8
set m7_strap_offset 2.0
# M8 and M9 carry power alone. Straps of 2.0 um, the widest the rules allow, keep 1.0 um apart,
# as the wide-metal rule asks, in VDD and VSS pairs 6 um apart, five pairs to a bump column.
set mesh_strap_width 2.0
set mesh_strap_spacing 1.0
set mesh_strap_pitch 6.0
set m8_strap_offset 1.0
# Cut pitches that keep pdngen's via arrays inside the V6 and V8 spacing rules
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# Bumps
# Net, x and y in um, each the centre of a 16 um pad on M9, in columns 30 um apart from the receive
# macro's centre line at x = 145.44. The row over the macro alternates VSS and VDDA, so that VDDA has
# its four bumps, one over the middle of each slice, and every slice returns its current through a
# VSS bump at either end. Seven rows above, 30 um apart, carry VDD and VSS in a checkerboard.
set bump_pad 16.0
set bumps {
  {VSS   25.44  22.5} {VDDA  55.44  22.5} {VSS   85.44  22.5} {VDDA 115.44  22.5} {VSS  145.44  22.5}
  {VDDA 175.44  22.5} {VSS  205.44  22.5} {VDDA 235.44  22.5} {VSS  265.44  22.5}
  {VDD   25.44  52.5} {VSS   55.44  52.5} {VDD   85.44  52.5} {VSS  115.44  52.5} {VDD  145.44  52.5} {VSS  175.44  52.5} {VDD  205.44  52.5} {VSS  235.44  52.5} {VDD  265.44  52.5}
  {VSS   25.44  82.5} {VDD   55.44  82.5} {VSS   85.44  82.5} {VDD  115.44  82.5} {VSS  145.44  82.5} {VDD  175.44  82.5} {VSS  205.44  82.5} {VDD  235.44  82.5} {VSS  265.44  82.5}
  {VDD   25.44 112.5} {VSS   55.44 112.5} {VDD   85.44 112.5} {VSS  115.44 112.5} {VDD  145.44 112.5} {VSS  175.44 112.5} {VDD  205.44 112.5} {VSS  235.44 112.5} {VDD  265.44 112.5}
  {VSS   25.44 142.5} {VDD   55.44 142.5} {VSS   85.44 142.5} {VDD  115.44 142.5} {VSS  145.44 142.5} {VDD  175.44 142.5} {VSS  205.44 142.5} {VDD  235.44 142.5} {VSS  265.44 142.5}
  {VDD   25.44 172.5} {VSS   55.44 172.5} {VDD   85.44 172.5} {VSS  115.44 172.5} {VDD  145.44 172.5} {VSS  175.44 172.5} {VDD  205.44 172.5} {VSS  235.44 172.5} {VDD  265.44 172.5}
  {VSS   25.44 202.5} {VDD   55.44 202.5} {VSS   85.44 202.5} {VDD  115.44 202.5} {VSS  145.44 202.5} {VDD  175.44 202.5} {VSS  205.44 202.5} {VDD  235.44 202.5} {VSS  265.44 202.5}
  {VDD   25.44 232.5} {VSS   55.44 232.5} {VDD   85.44 232.5} {VSS  115.44 232.5} {VDD  145.44 232.5} {VSS  175.44 232.5} {VDD  205.44 232.5} {VSS  235.44 232.5} {VDD  265.44 232.5}
}

# Placement
set place_density 0.55
# Middle of the 355 to 455 ps insertion window at SS, in ps, which stands in for the clock tree until it is built
set estimated_clock_latency 405
set scan_chains 4
set scan_first_chain 16
set scan_band_height 4.32
set synchronizer_first_stage {*.stage1$*}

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
# The strip above the lanes holds the top's logic. The channels and margins beside the lanes
# take buffers alone.
set spare_floor_masters xtc_lane

# Timing from the clock tree on
set timing_corners {SS TT FF}
# The capture constraints hold every path of shift, and the scan enable's tree and the functional
# paths in test as well, so they stand in for shift here.
set timing_modes {func constraints/xtc_cluster.func.sdc capture constraints/xtc_cluster.capture.sdc}

# Clock tree
# The platform prices clock wires at 51 ohm/um, where the tree's M4 and M5 have about 20.
set clock_estimate_layer M5
set clock_trunk_layers M4-M5
set clock_trunk_cell BUFx16f_ASAP7_75t_SL
set clock_tap_cell BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_tree_options {-no_timing}
# Eight taps of 36 x 35 um across the strip for clk, four of 72 x 35 um for the ring clock
set clock_region_size 40.0
set ring_region_size 80.0
set clock_gate_min_sinks 16
set clock_gate_max_sinks 200
set clock_tap_sizes {
  BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
}
set clock_delay_cell BUFx2_ASAP7_75t_SL
# How far the ring's strip taps may stay ahead of its lane branches in func, in ps. The top's ring
# registers spread about 35 ps below their taps' mean, and the taps ended up to 15 ps under their
# target after repair, so 60 ps let the ring's skew reach 103.5 ps (run r31).
set ring_tap_allowance 40
# Mux in front of each lane's ring_clk pin, which takes the lane's clk branch in shift
set shift_mux_cell AO22x2_ASAP7_75t_SL
set shift_inverter_cell INVx2_ASAP7_75t_SL
set clock_delay_limit 12
set clock_balance_tolerance 3.0
# Insertion window at SS from u_rx/clk_out, in ps. The tree aims at its middle, where the root's
# delay chain puts the mean of every register and memory clock pin.
set clock_window {355 452}
set clock_target 400
# Extra insertion at the lanes' clk pins over the strip's taps, in ps
set lane_clock_delay 15
set clock_root_delay_limit 24

# Tie cells, shared by constant pins of one memory within this reach in um
set tie_reach 10.0
set tie_fanout 16

# Repair after the clock tree
set setup_margin 5.0
set hold_margin 10.0
# Hold repair may use the kit's delay cells, which the platform bars with every fractional-drive
# cell, in hold repair alone. HB4xp67 gives about 36 ps at FF in the area of a BUFx2.
set hold_buffer_percent 50
set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Routing
# Share of each layer's capacity that global routing leaves for detailed routing. The gaps between
# the strip's memory pairs overflowed at 0.25.
set global_route_adjustments {M2-M7 0.10}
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
