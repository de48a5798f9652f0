{
  "top": "dre_top",
  "files": [
    "build/r16/source/rtl/dre_pkg.sv",
    "build/r16/source/rtl/dre_icg.sv",
    "build/r16/source/rtl/dre_sync.sv",
    "build/r16/source/rtl/dre_sram_sp256x64.sv",
    "build/r16/source/rtl/dre_sram_dp256x32.sv",
    "build/r16/source/rtl/dre_rowbuf.sv",
    "build/r16/source/rtl/dre_hist.sv",
    "build/r16/source/rtl/dre_curve.sv",
    "build/r16/source/rtl/dre_resample.sv",
    "build/r16/source/rtl/dre_window.sv",
    "build/r16/source/rtl/dre_bist_collar.sv",
    "build/r16/source/rtl/dre_stripe.sv",
    "build/r16/source/rtl/dre_clkmux.sv",
    "build/r16/source/rtl/dre_testclk.sv",
    "build/r16/source/rtl/dre_rst.sv",
    "build/r16/source/rtl/dre_regs.sv",
    "build/r16/source/rtl/dre_cfg_sync.sv",
    "build/r16/source/rtl/dre_mbist.sv",
    "build/r16/source/rtl/dre_dist.sv",
    "build/r16/source/rtl/dre_hist_merge.sv",
    "build/r16/source/rtl/dre_solver.sv",
    "build/r16/source/rtl/dre_knot_bcast.sv",
    "build/r16/source/rtl/dre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 6.734,
      "target_ns": 6.734
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dre_tb",
    "files": [
      "build/r16/source/tb/dre_ahb_master.sv",
      "build/r16/source/tb/dre_video_source.sv",
      "build/r16/source/tb/dre_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r16/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frame_edges",
      "+test=scene_types",
      "+test=framing",
      "+test=reset_pix",
      "+test=reset_both_ahb",
      "+test=registers",
      "+test=bist_reg",
      "+test=bist_pin",
      "+test=test_modes",
      "+test=hist_collide",
      "+test=scene_cut_irq"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/r16/source/model/dre_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "dre_stripe"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/r15/dre_top/func.sdc"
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
