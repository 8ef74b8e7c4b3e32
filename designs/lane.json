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
  "clocks": [{"port": "clk", "period_ns": 7.5, "target_ns": 7.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "ppmrx_lane_tb",
    "files": ["tb/lane/ppmrx_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases/lane"],
    "seconds": 40,
    "plusargs": [
      "+case=nominal",
      "+case=slow",
      "+case=fast",
      "+case=ties",
      "+case=freeze",
      "+case=kchange",
      "+case=slip",
      "+case=nominal +backpressure",
      "+case=gains",
      "+case=freeze_odd",
      "+case=boundary",
      "+case=clamp_gains"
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
