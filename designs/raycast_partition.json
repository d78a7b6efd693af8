{
  "top": "raycast_partition",
  "files": [
    "rtl/bank_crossbar.v",
    "rtl/carry_save_product.v",
    "rtl/clock_gate.v",
    "rtl/map_bank.v",
    "rtl/map_write_path.v",
    "rtl/raycast_partition.v",
    "rtl/result_queue.v",
    "rtl/slot_allocator.v",
    "rtl/sram_1p_512x64.v",
    "rtl/trace_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "raycast_partition_tb",
    "files": [
      "tb/raycast_partition_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=cases",
      "+test=merge",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=map_write",
      "+test=reset",
      "+test=fairness",
      "+test=contexts",
      "+test=words",
      "+test=edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/raycast_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/raycast_partition.sdc"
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
