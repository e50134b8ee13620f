{
  "top": "icache_bank",
  "files": ["rtl/mem_256x128.sv", "rtl/mem_32x46.sv", "rtl/clock_gate.sv", "rtl/icache_bank*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "icache_tb",
    "files": ["rtl/mem_64x256.sv", "rtl/sync_bit.sv", "rtl/reset_sync.sv", "rtl/icache.sv", "rtl/icache_[!b]*.sv",
              "tb/models/*.sv", "tb/icache_*.sv"],
    "instance": "dut.u_bank0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/icache_ref_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/icache_bank/setup.tcl", "sdc": ["constraints/icache_bank.func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
