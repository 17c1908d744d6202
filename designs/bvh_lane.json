{
  "top": "bvh_lane",
  "files": [
    "rtl/common/bvh_pkg.sv",
    "rtl/common/bvh_clock_gate.sv",
    "rtl/common/bvh_sram_256x128.sv",
    "rtl/common/bvh_sync.sv",
    "rtl/common/bvh_reset_watch.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "flaxen_bvh_tb",
    "files": [
      "rtl/common/bvh_sram_64x28.sv",
      "rtl/top/*.sv",
      "tb/bvh_tb_*.sv",
      "tb/flaxen_bvh_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.mem",
      "tests/cases/*.exp"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bvh_lane/config.mk",
    "sdc": [
      "constraints/bvh_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
