models/fakeregfile_64x64.sv
models/kit/ICGx1_ASAP7_75t_R.sv
rtl/common/xtc_clock_gate.sv
rtl/common/xtc_clock_mux.sv
rtl/common/xtc_history_ram.sv
rtl/common/xtc_reset_sync.sv
rtl/common/xtc_sync.sv
rtl/common/xtc_ring_node.sv
rtl/common/xtc_search_core.sv
rtl/lane/lane_input.sv
rtl/lane/lane_history.sv
rtl/lane/lane_align.sv
rtl/lane/lane_cancel.sv
rtl/lane/lane_lms.sv
rtl/lane/lane_search.sv
rtl/lane/lane_ring.sv
rtl/lane/xtc_lane.sv
tb/amp_write/xtc_lane_amp_write_tb.sv
