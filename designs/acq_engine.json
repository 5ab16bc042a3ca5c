{
  "top": "acq_engine",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/common/*.sv",
    "rtl/fft/*.sv",
    "rtl/corr/*.sv",
    "rtl/top/*.sv",
    "views/rf_frontend/rf_frontend.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ring_clk_i",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "ref_clk_i",
      "period_ns": 97.75,
      "target_ns": 97.75
    }
  ],
  "reset": {
    "port": "core_rst_ni",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_ni",
      "active": "low",
      "sync": false
    },
    {
      "port": "sample_rst_ni",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=tests/cases/acq_weak",
      "+test=ring +case=tests/cases/acq_strong",
      "+test=reset_core +case=tests/cases/acq_strong",
      "+test=reset_ring +case=tests/cases/acq_weak",
      "+test=reset_sample +case=tests/cases/extremes +seed=1",
      "+test=stall +case=tests/cases/acq_strong +extremes=tests/cases/extremes",
      "+test=ring_gaps",
      "+test=reset_busy",
      "+test=reset_writes +case=tests/cases/acq_strong",
      "+test=sample_release +case=tests/cases/acq_long",
      "+test=capture_reset +case=tests/cases/acq_long"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/engine.py",
  "macros": [
    "rf_frontend",
    "acq_corr",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/acq_engine/config.mk",
    "sdc": [
      "flow/constraints/acq_engine.sdc"
    ]
  },
  "goal": {
    "figure": "round_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
