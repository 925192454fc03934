models/rx_macro_feed.sv
models/rx_macro.sv
models/fakeregfile_64x64.sv
tb/xcheck/xtc_cluster_xcheck_tb.sv
