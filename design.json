{
  "top": "wicker_tge",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "wicker_tge_tb",
    "files": [
      "model/tge_model.sv",
      "tb/wicker_tge_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=ring_commands",
      "+test=start_stop_access",
      "+test=start_order_range",
      "+test=heap_stress",
      "+test=min_gap_saturated",
      "+test=event_arithmetic",
      "+test=reset_in_traffic",
      "+test=reset_crossing",
      "+test=start_race",
      "+test=range_and_cut"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tge_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/wicker_tge.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mdesc_per_s",
    "claimed": 530.2
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}