{
  "top": "xtc_cluster",
  "files": [
    "rtl/common/xtc_clock_gate.sv",
    "rtl/common/xtc_clock_mux.sv",
    "rtl/common/xtc_history_ram.sv",
    "rtl/common/xtc_reset_sync.sv",
    "rtl/common/xtc_sync.sv",
    "rtl/common/xtc_ring_node.sv",
    "rtl/common/xtc_search_core.sv",
    "rtl/lane/lane_input.sv",
    "rtl/lane/lane_history.sv",
    "rtl/lane/lane_align.sv",
    "rtl/lane/lane_cancel.sv",
    "rtl/lane/lane_lms.sv",
    "rtl/lane/lane_search.sv",
    "rtl/lane/lane_ring.sv",
    "rtl/lane/xtc_lane.sv",
    "rtl/top/rx_macro.sv",
    "rtl/top/top_history.sv",
    "rtl/top/top_crossbar.sv",
    "rtl/top/top_xsearch.sv",
    "rtl/top/top_pcs.sv",
    "rtl/top/top_ring.sv",
    "rtl/top/xtc_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_refclk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xtc_cluster_tb",
    "files": [
      "models/rx_macro_feed.sv",
      "tb/cluster/xtc_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=loops_gaps",
      "+test=loops_full",
      "+test=longest",
      "+test=xsearch",
      "+test=mismatch",
      "+test=reset",
      "+test=ring",
      "+test=crossing",
      "+test=lms",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xtc_model.py",
  "macros": [
    "rx_macro",
    "xtc_lane",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xtc_cluster.settings.tcl",
    "sdc": [
      "constraints/xtc_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
