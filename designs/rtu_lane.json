{
  "top": "rtu_lane",
  "files": [
    "rtl/rtu_pkg.sv",
    "rtl/rtu_clock_gate.sv",
    "rtl/rtu_sync.sv",
    "rtl/rtu_lzc.sv",
    "rtl/rtu_multiplier.sv",
    "rtl/rtu_dot.sv",
    "rtl/rtu_addcmp.sv",
    "rtl/rtu_sort4.sv",
    "rtl/rtu_slab_rule.sv",
    "rtl/rtu_select.sv",
    "rtl/rtu_staging.sv",
    "rtl/rtu_sequencer.sv",
    "rtl/rtu_result.sv",
    "rtl/rtu_lane_ring.sv",
    "rtl/rtu_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rtu_lane_tb",
    "files": [
      "tb/rtu_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=corners",
      "+test=inactive",
      "+test=enable",
      "+test=ring",
      "+test=core_reset",
      "+test=random +seed=1",
      "+test=slab_infinite"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/__init__.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rtu_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
