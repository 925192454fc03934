models/fakeregfile_64x64.sv
tb/ring_rule/xtc_lane_ring_rule_tb.sv
