{
  "top": "psr_engine",
  "files": [
    "rtl/psr_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_dir.sv",
    "rtl/sram_link.sv",
    "rtl/sram_capture.sv",
    "rtl/sram_scanout.sv",
    "rtl/psr_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 10.526, "target_ns": 10.526},
    {"port": "clk_axi", "period_ns": 21.052, "target_ns": 21.052},
    {"port": "clk_panel", "period_ns": 30.03, "target_ns": 30.03}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_axi_n", "active": "low", "sync": true},
    {"port": "rst_panel_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "psr_engine_tb",
    "files": ["tb/psr_model_pkg.sv", "tb/psr_engine_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/psr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/psr_engine.sdc"]},
  "goal": {"figure": "merge_slice_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
