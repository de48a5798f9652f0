{
  "top": "dre_stripe",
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
    "rtl/dre_stripe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.005,
      "target_ns": 7.005
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dre_stripe_tb",
    "files": [
      "tb/stripe/dre_stripe_model_pkg.sv",
      "tb/stripe/dre_stripe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/stripe"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reference",
      "+test=knots",
      "+test=histogram",
      "+test=reset_running",
      "+test=reset_stopped",
      "+test=bist",
      "+test=gaps",
      "+test=margin",
      "+test=test_modes",
      "+test=random_a",
      "+test=random_b"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dre_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dre_stripe/func.sdc"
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
