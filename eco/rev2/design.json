{
  "top": "psr_engine",
  "files": [
    "build/psr_engine/rev2/src/rtl/psr_pkg.sv",
    "build/psr_engine/rev2/src/rtl/axi_regs.sv",
    "build/psr_engine/rev2/src/rtl/bank_port.sv",
    "build/psr_engine/rev2/src/rtl/bank_xbar.sv",
    "build/psr_engine/rev2/src/rtl/capture.sv",
    "build/psr_engine/rev2/src/rtl/clock_gate.sv",
    "build/psr_engine/rev2/src/rtl/merge_ctrl.sv",
    "build/psr_engine/rev2/src/rtl/psr_engine.sv",
    "build/psr_engine/rev2/src/rtl/reset_sync.sv",
    "build/psr_engine/rev2/src/rtl/scanout_ctrl.sv",
    "build/psr_engine/rev2/src/rtl/seg_alloc.sv",
    "build/psr_engine/rev2/src/rtl/seg_dir.sv",
    "build/psr_engine/rev2/src/rtl/seg_link.sv",
    "build/psr_engine/rev2/src/rtl/slice.sv",
    "build/psr_engine/rev2/src/rtl/slice_bitparse.sv",
    "build/psr_engine/rev2/src/rtl/slice_capture_reader.sv",
    "build/psr_engine/rev2/src/rtl/slice_decoder.sv",
    "build/psr_engine/rev2/src/rtl/slice_encoder.sv",
    "build/psr_engine/rev2/src/rtl/slice_expander.sv",
    "build/psr_engine/rev2/src/rtl/slice_fetch.sv",
    "build/psr_engine/rev2/src/rtl/slice_merge.sv",
    "build/psr_engine/rev2/src/rtl/slice_packer.sv",
    "build/psr_engine/rev2/src/rtl/slice_writer.sv",
    "build/psr_engine/rev2/src/rtl/sram_bank.sv",
    "build/psr_engine/rev2/src/rtl/sram_capture.sv",
    "build/psr_engine/rev2/src/rtl/sram_dir.sv",
    "build/psr_engine/rev2/src/rtl/sram_link.sv",
    "build/psr_engine/rev2/src/rtl/sram_scanout.sv",
    "build/psr_engine/rev2/src/rtl/sync_2ff.sv",
    "build/psr_engine/rev2/src/rtl/timing_gen.sv"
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
      "build/psr_engine/rev2/src/tb/psr_model_pkg.sv",
      "build/psr_engine/rev2/src/tb/psr_tb_pkg.sv",
      "build/psr_engine/rev2/src/tb/psr_axi_if.sv",
      "build/psr_engine/rev2/src/tb/psr_engine_tb.sv"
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
  "model": "build/psr_engine/rev2/src/tb/psr_model_pkg.sv",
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
