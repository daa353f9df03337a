{
  "top": "psr_engine",
  "files": [
    "rtl/psr_pkg.sv",
    "rtl/axi_regs.sv",
    "rtl/bank_port.sv",
    "rtl/bank_xbar.sv",
    "rtl/capture.sv",
    "rtl/clock_gate.sv",
    "rtl/merge_ctrl.sv",
    "rtl/psr_engine.sv",
    "rtl/reset_sync.sv",
    "rtl/scanout_ctrl.sv",
    "rtl/seg_alloc.sv",
    "rtl/seg_dir.sv",
    "rtl/seg_link.sv",
    "rtl/slice.sv",
    "rtl/slice_bitparse.sv",
    "rtl/slice_capture_reader.sv",
    "rtl/slice_decoder.sv",
    "rtl/slice_encoder.sv",
    "rtl/slice_expander.sv",
    "rtl/slice_fetch.sv",
    "rtl/slice_merge.sv",
    "rtl/slice_packer.sv",
    "rtl/slice_writer.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_capture.sv",
    "rtl/sram_dir.sv",
    "rtl/sram_link.sv",
    "rtl/sram_scanout.sv",
    "rtl/sync_2ff.sv",
    "rtl/timing_gen.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10.526,
      "target_ns": 10.526
    },
    {
      "port": "clk_axi",
      "period_ns": 21.052,
      "target_ns": 21.052
    },
    {
      "port": "clk_panel",
      "period_ns": 30.03,
      "target_ns": 30.03
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_panel_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "psr_engine_tb",
    "files": [
      "tb/psr_model_pkg.sv",
      "tb/psr_tb_pkg.sv",
      "tb/psr_axi_if.sv",
      "tb/psr_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=blank",
      "+test=reserve",
      "+test=scroll",
      "+test=psr",
      "+test=resets",
      "+test=fill",
      "+test=regs",
      "+test=dsc",
      "+test=slverr"
    ],
    "timescale": "1ns/1ps"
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
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/psr_engine.sdc"
    ]
  },
  "goal": {
    "figure": "merge_slice_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
