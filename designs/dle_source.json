{
  "top": "dle_source",
  "files": ["rtl/common/*.sv", "rtl/source/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.5106, "target_ns": 8.5106}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "noumea_dle_tb",
    "files": ["rtl/top/*.sv", "tb/noumea_dle_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "instance": "dut.u_source0",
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
  "model": "model/dle_source.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/dle_source/config.mk", "sdc": ["constraints/dle_source_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
