models/fakeregfile_64x64.sv
tb/amp_write/xtc_lane_amp_write_tb.sv
