{
  "top": "ere",
  "files": [
    "rtl/ere_pkg.sv",
    "rtl/ere_sync.sv",
    "rtl/ere_reset_sync.sv",
    "rtl/ere_clock_gate.sv",
    "rtl/ere_sram_256x34.sv",
    "rtl/ere_bank_fifo.sv",
    "rtl/ere_bank_issue.sv",
    "rtl/ere_bank_evict.sv",
    "rtl/ere_bank_protect.sv",
    "rtl/ere_bank_lane.sv",
    "rtl/ere_bank.sv",
    "rtl/ere_ingress.sv",
    "rtl/ere_distributor.sv",
    "rtl/ere_row_merge.sv",
    "rtl/ere_egress.sv",
    "rtl/ere_flush.sv",
    "rtl/ere_core_regs.sv",
    "rtl/ere_apb.sv",
    "rtl/ere.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "eg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ere_tb",
    "files": [
      "tb/ere_tb_pkg.sv",
      "tb/ere_tb_ingress.sv",
      "tb/ere_tb_adapter.sv",
      "tb/ere_tb_apb.sv",
      "tb/ere_tb_scoreboard.sv",
      "tb/ere_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fp32_add.hex",
      "tests/cases/hash.hex",
      "tests/cases/sequence.hex",
      "tests/cases/sequence_rows.hex"
    ],
    "seconds": 16,
    "plusargs": [
      "+test=workload",
      "+test=six_banks",
      "+test=bank_rate",
      "+test=hot_row",
      "+test=evict",
      "+test=order",
      "+test=reset_flush",
      "+test=resets",
      "+test=errors",
      "+test=apb",
      "+test=flush",
      "+test=arithmetic"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ere_model.py",
  "macros": [
    "ere_bank",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ere/config.mk",
    "sdc": [
      "constraints/ere_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
