{
  "top": "ere_bank",
  "files": [
    "rtl/ere_pkg.sv",
    "rtl/ere_clock_gate.sv",
    "rtl/ere_sram_256x34.sv",
    "rtl/ere_bank_fifo.sv",
    "rtl/ere_bank_issue.sv",
    "rtl/ere_bank_evict.sv",
    "rtl/ere_bank_protect.sv",
    "rtl/ere_bank_lane.sv",
    "rtl/ere_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "ere_tb", "files": [], "plusargs": [], "instance": "dut.gen_bank[0].u_bank"},
  "spec": "doc/spec.rst",
  "model": "model/ere_model.py",
  "macros": ["fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/ere_bank/config.mk", "sdc": ["constraints/ere_bank_func.sdc"]},
  "goal": {"figure": "bench_bank_updates_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
