{
  "top": "ppmrx_lane",
  "files": [
    "rtl/common/ppmrx_pkg.sv",
    "rtl/common/ppmrx_clock_gate.sv",
    "rtl/common/ppmrx_sram_1p.sv",
    "rtl/lane/ppmrx_lane_settings.sv",
    "rtl/lane/ppmrx_lane_binner.sv",
    "rtl/lane/ppmrx_lane_writer.sv",
    "rtl/lane/ppmrx_lane_window.sv",
    "rtl/lane/ppmrx_lane_presort.sv",
    "rtl/lane/ppmrx_lane_merge.sv",
    "rtl/lane/ppmrx_lane_ranker.sv",
    "rtl/lane/ppmrx_lane_loop.sv",
    "rtl/lane/ppmrx_lane_decision.sv",
    "rtl/lane/ppmrx_lane.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 6.666, "target_ns": 6.666}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "ppmrx_lane_tb",
    "files": ["tb/lane/ppmrx_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases/lane_150"],
    "seconds": 40,
    "plusargs": [
      "+case=nominal +case_root=tests/cases/lane_150/ +period_ns=6.666",
      "+case=slow +case_root=tests/cases/lane_150/ +period_ns=6.666",
      "+case=fast +case_root=tests/cases/lane_150/ +period_ns=6.666",
      "+case=ties +case_root=tests/cases/lane_150/ +period_ns=6.666",
      "+case=freeze +case_root=tests/cases/lane_150/ +period_ns=6.666",
      "+case=kchange +case_root=tests/cases/lane_150/ +period_ns=6.666",
      "+case=slip +case_root=tests/cases/lane_150/ +period_ns=6.666",
      "+case=nominal +backpressure +case_root=tests/cases/lane_150/ +period_ns=6.666",
      "+case=gains +case_root=tests/cases/lane_150/ +period_ns=6.666",
      "+case=freeze_odd +case_root=tests/cases/lane_150/ +period_ns=6.666",
      "+case=boundary +case_root=tests/cases/lane_150/ +period_ns=6.666",
      "+case=clamp_gains +case_root=tests/cases/lane_150/ +period_ns=6.666"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ppmrx_model/lane.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/lane.mk", "sdc": ["constraints/lane/func.sdc"]},
  "goal": {"figure": "bench_max_loop_cycles", "claimed": 26},
  "lineage": {"kind": "own", "documents": []}
}
