{
  "top": "flaxen_bvh",
  "files": [
    "rtl/common/bvh_pkg.sv",
    "rtl/common/bvh_clock_gate.sv",
    "rtl/common/bvh_sram_256x128.sv",
    "rtl/common/bvh_sram_64x28.sv",
    "rtl/common/bvh_sync.sv",
    "rtl/common/bvh_reset_watch.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "flaxen_bvh_tb",
    "files": [
      "tb/bvh_tb_*.sv",
      "tb/flaxen_bvh_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.mem",
      "tests/cases/*.exp"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=equal",
      "+test=planar",
      "+test=small",
      "+test=nonfinite",
      "+test=ready_drops",
      "+test=reorder",
      "+test=busy",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=stalls"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bvh_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "bvh_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flaxen_bvh/config.mk",
    "sdc": [
      "constraints/flaxen_bvh.func.sdc"
    ]
  },
  "goal": {
    "figure": "build_cycles_without_conflicts",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
