{
  "top": "xtc_lane",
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
    "rtl/lane/xtc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "xtc_lane_tb",
    "files": [
      "tb/lane/xtc_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=loop144",
      "+test=longest",
      "+test=adapt",
      "+test=search",
      "+test=resets",
      "+test=delay"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xtc_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xtc_lane.settings.tcl",
    "sdc": [
      "constraints/xtc_lane.func.sdc"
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
