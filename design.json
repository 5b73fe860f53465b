{
  "top": "xte_top",
  "files": [
    "rtl/xte_sync.v",
    "rtl/xte_clock_gate.v",
    "rtl/xte_reset.v",
    "rtl/xte_sram_64x256.v",
    "rtl/xte_sram_256x128.v",
    "rtl/xte_sram_256x32.v",
    "rtl/xte_feeder.v",
    "rtl/xte_tile_counter_row.v",
    "rtl/xte_tile_counter_level.v",
    "rtl/xte_tile_product_sum.v",
    "rtl/xte_tile.v",
    "rtl/xte_output.v",
    "rtl/xte_drain.v",
    "rtl/xte_banks.v",
    "rtl/xte_average.v",
    "rtl/xte_solver_mac.v",
    "rtl/xte_solver_divider.v",
    "rtl/xte_solver.v",
    "rtl/xte_async_fifo.v",
    "rtl/xte_packet_fabric.v",
    "rtl/xte_packet_core.v",
    "rtl/xte_packet.v",
    "rtl/xte_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xte_top_tb",
    "files": [
      "tb/xte_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=normal",
      "+test=workload",
      "+test=readback",
      "+test=backpressure",
      "+test=framing",
      "+test=templates",
      "+test=context",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=contention",
      "+test=commits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xte_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "xte_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xte_top/config.mk",
    "sdc": [
      "flow/xte_top/xte_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_estimate_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
