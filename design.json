{
  "top": "noumea_dle",
  "files": ["rtl/common/*.sv", "rtl/source/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.5106, "target_ns": 8.5106},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "noumea_dle_tb",
    "files": ["tb/noumea_dle_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=phase",
      "+test=ramps",
      "+test=fullscale",
      "+test=epoch",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_words"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/noumea_dle.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "dle_source"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/noumea_dle/config.mk", "sdc": ["constraints/noumea_dle_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
