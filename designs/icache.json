{
  "top": "icache",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
             {"port": "ahb_hclk", "period_ns": 2.5, "target_ns": 2.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ahb_hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "icache_tb",
    "files": ["tb/models/*.sv", "tb/icache_*.sv"],
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/icache_ref_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_32x46", "fakeram7_64x256", "icache_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/icache/setup.tcl", "sdc": ["constraints/icache.func.sdc"]},
  "goal": {"figure": "hit_bandwidth_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
