{
  "top": "srch",
  "files": [
    "build/revc_metal/src/rtl/srch_sync.sv",
    "build/revc_metal/src/rtl/srch_reset_sync.sv",
    "build/revc_metal/src/rtl/srch_handshake.sv",
    "build/revc_metal/src/rtl/srch_clock_gate.sv",
    "build/revc_metal/src/rtl/srch_sram_512x32.sv",
    "build/revc_metal/src/rtl/srch_sram_512x64.sv",
    "build/revc_metal/src/rtl/srch_apb.sv",
    "build/revc_metal/src/rtl/srch_capture.sv",
    "build/revc_metal/src/rtl/srch_reader.sv",
    "build/revc_metal/src/rtl/srch_tapline.sv",
    "build/revc_metal/src/rtl/srch_codegen.sv",
    "build/revc_metal/src/rtl/srch_lane.sv",
    "build/revc_metal/src/rtl/srch_lane_group.sv",
    "build/revc_metal/src/rtl/srch_energy.sv",
    "build/revc_metal/src/rtl/srch_profile.sv",
    "build/revc_metal/src/rtl/srch_peak.sv",
    "build/revc_metal/src/rtl/srch_pathlist.sv",
    "build/revc_metal/src/rtl/srch_report.sv",
    "build/revc_metal/src/rtl/srch_ctrl.sv",
    "build/revc_metal/src/rtl/srch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srch_tb",
    "files": [
      "build/revc_metal/src/tb/srch_tb_pkg.sv",
      "build/revc_metal/src/tb/srch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frame",
      "+test=merge",
      "+test=overflow",
      "+test=edges",
      "+test=apb",
      "+test=midcommit",
      "+test=slots",
      "+test=irqreset",
      "+test=resets +seed=1",
      "+test=floor",
      "+test=resetmin +reset=pclk,core,both +case=revb_floor_above"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/srch_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/srch_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
