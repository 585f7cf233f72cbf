{
  "top": "rtu_top",
  "files": [
    "build/rtu_top_eco/rtl/rtu_pkg.sv",
    "build/rtu_top_eco/rtl/rtu_clock_gate.sv",
    "build/rtu_top_eco/rtl/rtu_sync.sv",
    "build/rtu_top_eco/rtl/rtu_lzc.sv",
    "build/rtu_top_eco/rtl/rtu_multiplier.sv",
    "build/rtu_top_eco/rtl/rtu_dot.sv",
    "build/rtu_top_eco/rtl/rtu_addcmp.sv",
    "build/rtu_top_eco/rtl/rtu_sort4.sv",
    "build/rtu_top_eco/rtl/rtu_slab_rule.sv",
    "build/rtu_top_eco/rtl/rtu_select.sv",
    "build/rtu_top_eco/rtl/rtu_staging.sv",
    "build/rtu_top_eco/rtl/rtu_sequencer.sv",
    "build/rtu_top_eco/rtl/rtu_result.sv",
    "build/rtu_top_eco/rtl/rtu_lane_ring.sv",
    "build/rtu_top_eco/rtl/rtu_lane.sv",
    "build/rtu_top_eco/rtl/rtu_prefix_count.sv",
    "build/rtu_top_eco/rtl/rtu_lane_map.sv",
    "build/rtu_top_eco/rtl/rtu_issue_sequencer.sv",
    "build/rtu_top_eco/rtl/rtu_issue_queue.sv",
    "build/rtu_top_eco/rtl/rtu_lane_config.sv",
    "build/rtu_top_eco/rtl/rtu_operand_pins.sv",
    "build/rtu_top_eco/rtl/rtu_compaction_column.sv",
    "build/rtu_top_eco/rtl/rtu_compaction.sv",
    "build/rtu_top_eco/rtl/rtu_expansion_column.sv",
    "build/rtu_top_eco/rtl/rtu_expansion.sv",
    "build/rtu_top_eco/rtl/rtu_pass_queue.sv",
    "build/rtu_top_eco/rtl/rtu_reset_sync.sv",
    "build/rtu_top_eco/rtl/rtu_reset_pipe.sv",
    "build/rtu_top_eco/rtl/rtu_top_ring.sv",
    "build/rtu_top_eco/rtl/rtu_top.sv"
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
      "build/rtu_top_eco/tb/rtu_top_tb.sv"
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
      "+test=scan_hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/__init__.py",
  "macros": [
    "rtu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco.mk",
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
