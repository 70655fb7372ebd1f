{
  "top": "rsi_bank",
  "files": [
    "rtl/rsi_pkg.sv",
    "rtl/rsi_bank.sv",
    "rtl/rsi_bank_queue.sv",
    "rtl/rsi_bank_scrub.sv",
    "rtl/rsi_bank_update.sv",
    "rtl/rsi_bank_write_fifo.sv",
    "rtl/rsi_clock_gate.sv",
    "rtl/rsi_sram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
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
    "top": "rsi_tb",
    "files": [
      "rtl/rsi_ahb_regs.sv",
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
      "rtl/rsi_sync.sv",
      "rtl/rsi_tracker.sv",
      "rtl/rsi_update.sv",
      "tb/rsi_tb_pkg.sv",
      "tb/rsi_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.g_bank[0].u_bank",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsi_bank/config.mk",
    "sdc": [
      "flow/sdc/rsi_bank_func.sdc"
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