{
  "top": "cru",
  "files": [
    "rtl/cru_pkg.sv",
    "rtl/cru_sync.sv",
    "rtl/cru_reset_sync.sv",
    "rtl/cru_clock_gate.sv",
    "rtl/cru_sram_sp512x32.sv",
    "rtl/cru_sram_tp512x32.sv",
    "rtl/cru.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.5, "target_ns": 8.5},
    {"port": "clk_link", "period_ns": 12.5, "target_ns": 12.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_link_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cru_tb",
    "files": ["model/cru_model_pkg.sv", "tb/cru_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/cru_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/cru.sdc"]},
  "goal": {"figure": "bench_hits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
