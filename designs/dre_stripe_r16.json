{
  "top": "dre_stripe",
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
    "build/r16/source/rtl/dre_stripe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.734,
      "target_ns": 6.734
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
      "build/r16/source/tb/stripe/dre_stripe_model_pkg.sv",
      "build/r16/source/tb/stripe/dre_stripe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r16/source/tests/cases/stripe"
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
  "model": "build/r16/source/model/dre_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/r15/dre_stripe/func.sdc"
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
