{
  "top": "raycast_top",
  "files": [
    "rtl/bank_crossbar.v",
    "rtl/beam_dispatcher.v",
    "rtl/beam_scorer.v",
    "rtl/carry_save_product.v",
    "rtl/clock_gate.v",
    "rtl/control_registers.v",
    "rtl/load_unit.v",
    "rtl/map_bank.v",
    "rtl/map_write_path.v",
    "rtl/raycast_partition.v",
    "rtl/raycast_top.v",
    "rtl/reset_sync.v",
    "rtl/result_queue.v",
    "rtl/ring_node.v",
    "rtl/slot_allocator.v",
    "rtl/sram_1p_256x32.v",
    "rtl/sram_1p_256x48.v",
    "rtl/sram_1p_512x64.v",
    "rtl/sram_2p_256x32.v",
    "rtl/sync_cell.v",
    "rtl/trace_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "raycast_top_tb",
    "files": [
      "rtl/bank_crossbar.v",
      "rtl/beam_dispatcher.v",
      "rtl/beam_scorer.v",
      "rtl/carry_save_product.v",
      "rtl/clock_gate.v",
      "rtl/control_registers.v",
      "rtl/load_unit.v",
      "rtl/map_bank.v",
      "rtl/map_write_path.v",
      "rtl/raycast_partition.v",
      "rtl/raycast_top.v",
      "rtl/reset_sync.v",
      "rtl/result_queue.v",
      "rtl/ring_node.v",
      "rtl/slot_allocator.v",
      "rtl/sram_1p_256x32.v",
      "rtl/sram_1p_256x48.v",
      "rtl/sram_1p_512x64.v",
      "rtl/sram_2p_256x32.v",
      "rtl/sync_cell.v",
      "rtl/trace_lane.v",
      "tb/raycast_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=numerics",
      "+test=scorer",
      "+test=backpressure +seed=3",
      "+test=errors",
      "+test=reset_core_sweep",
      "+test=reset_ring_sweep",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2",
      "+test=midload",
      "+test=dropout,dropout_seen",
      "+test=dispatch"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/raycast_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "raycast_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/raycast_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
