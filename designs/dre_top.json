{
  "top": "dre_top",
  "files": [
    "rtl/dre_pkg.sv",
    "rtl/dre_icg.sv",
    "rtl/dre_sync.sv",
    "rtl/dre_sram_sp256x64.sv",
    "rtl/dre_sram_dp256x32.sv",
    "rtl/dre_rowbuf.sv",
    "rtl/dre_hist.sv",
    "rtl/dre_curve.sv",
    "rtl/dre_resample.sv",
    "rtl/dre_window.sv",
    "rtl/dre_bist_collar.sv",
    "rtl/dre_stripe.sv",
    "rtl/dre_clkmux.sv",
    "rtl/dre_testclk.sv",
    "rtl/dre_rst.sv",
    "rtl/dre_regs.sv",
    "rtl/dre_cfg_sync.sv",
    "rtl/dre_mbist.sv",
    "rtl/dre_dist.sv",
    "rtl/dre_hist_merge.sv",
    "rtl/dre_solver.sv",
    "rtl/dre_knot_bcast.sv",
    "rtl/dre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 7.005,
      "target_ns": 7.005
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
      "tb/dre_ahb_master.sv",
      "tb/dre_video_source.sv",
      "tb/dre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frame_edges",
      "+test=scene_types",
      "+test=framing",
      "+test=reset_pix",
      "+test=reset_ahb",
      "+test=reset_both",
      "+test=registers",
      "+test=bist_reg",
      "+test=bist_pin",
      "+test=test_modes",
      "+test=hist_collide"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dre_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "dre_stripe"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dre_top/func.sdc"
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
