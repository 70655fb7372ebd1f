{
  "top": "rsi_index",
  "files": [
    "rtl/rsi_pkg.sv",
    "rtl/rsi_ahb_regs.sv",
    "rtl/rsi_bank.sv",
    "rtl/rsi_bank_queue.sv",
    "rtl/rsi_bank_scrub.sv",
    "rtl/rsi_bank_update.sv",
    "rtl/rsi_bank_write_fifo.sv",
    "rtl/rsi_clock_gate.sv",
    "rtl/rsi_collect.sv",
    "rtl/rsi_config_core.sv",
    "rtl/rsi_index.sv",
    "rtl/rsi_intake.sv",
    "rtl/rsi_rank.sv",
    "rtl/rsi_rank_pick.sv",
    "rtl/rsi_request_xbar.sv",
    "rtl/rsi_reset_sync.sv",
    "rtl/rsi_reset_tree.sv",
    "rtl/rsi_result.sv",
    "rtl/rsi_return_xbar.sv",
    "rtl/rsi_sram.sv",
    "rtl/rsi_sync.sv",
    "rtl/rsi_tracker.sv",
    "rtl/rsi_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "rsi_tb",
    "files": [
      "tb/rsi_tb_pkg.sv",
      "tb/rsi_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=dedup",
      "+test=backpressure",
      "+test=collide",
      "+test=epoch",
      "+test=weight",
      "+test=clear",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=mixed +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsi_model.py",
  "macros": [
    "fakeram_256x64",
    "rsi_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsi_index/config.mk",
    "sdc": [
      "flow/sdc/rsi_index_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sketch",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}