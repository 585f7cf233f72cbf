{
  "top": "rtu_top",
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
    "rtl/rtu_lane.sv",
    "rtl/rtu_prefix_count.sv",
    "rtl/rtu_lane_map.sv",
    "rtl/rtu_issue_sequencer.sv",
    "rtl/rtu_issue_queue.sv",
    "rtl/rtu_lane_config.sv",
    "rtl/rtu_operand_pins.sv",
    "rtl/rtu_compaction_column.sv",
    "rtl/rtu_compaction.sv",
    "rtl/rtu_expansion_column.sv",
    "rtl/rtu_expansion.sv",
    "rtl/rtu_pass_queue.sv",
    "rtl/rtu_reset_sync.sv",
    "rtl/rtu_reset_pipe.sv",
    "rtl/rtu_top_ring.sv",
    "rtl/rtu_top.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rtu_top_tb",
    "files": [
      "build/bench/tb/rtu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=masks",
      "+test=corners",
      "+test=disable",
      "+test=flag_clears",
      "+test=reset_domains",
      "+test=ring_resets",
      "+test=random +seed=1",
      "+test=slab_infinite",
      "+test=stream_gaps",
      "+test=scan_hold",
      "+test=ring_crossings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/__init__.py",
  "macros": [
    "rtu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rtu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_box_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
