{
  "top": "orache_rast",
  "files": [
    "rtl/orache_pkg.sv",
    "rtl/orache_clock_gate.sv",
    "rtl/orache_combine.sv",
    "rtl/orache_core_ctrl.sv",
    "rtl/orache_depth_store.sv",
    "rtl/orache_eval.sv",
    "rtl/orache_eval_pipe.sv",
    "rtl/orache_eval_slot.sv",
    "rtl/orache_intake.sv",
    "rtl/orache_intake_multiplier.sv",
    "rtl/orache_ram_256x64.sv",
    "rtl/orache_ram_64x256.sv",
    "rtl/orache_regfile_64x64.sv",
    "rtl/orache_regs.sv",
    "rtl/orache_reset_sync.sv",
    "rtl/orache_stamp_queue.sv",
    "rtl/orache_tile_queue.sv",
    "rtl/orache_tri_store.sv",
    "rtl/orache_rast.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "orache_tb",
    "files": [
      "model/orache_model_pkg.sv",
      "tb/orache_bench_if.sv",
      "tb/orache_bench_pkg.sv",
      "tb/orache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=ownership,viewport_edge,viewport_far",
      "+test=clear,marker,engine_change,clear_alone,reset_clear_value",
      "+test=resets,command_end,core_reset_edge,cfg_reset_edge",
      "+test=backpressure,order_idle,stamp_hold",
      "+test=word_hazard,culling",
      "+test=stress,depth_window,large_slots",
      "+test=registers,apply_traffic",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/orache_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/orache_rast_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_evaluations_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Recursive Rasterization / Hierarchical Z Buffer, status slides, week 226"
    ]
  }
}
