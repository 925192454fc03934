models/rx_macro_feed.sv
models/rx_macro.sv
models/fakeregfile_64x64.sv
tb/ring_rule/xtc_cluster_ring_rule_tb.sv
