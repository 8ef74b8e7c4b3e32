{
  "top": "ppmrx_chip",
  "files": [
    "rtl/common/ppmrx_pkg.sv",
    "rtl/common/ppmrx_clock_forward.sv",
    "rtl/common/ppmrx_clock_gate.sv",
    "rtl/common/ppmrx_clock_mux.sv",
    "rtl/common/ppmrx_delay.sv",
    "rtl/common/ppmrx_pad_analog.sv",
    "rtl/common/ppmrx_pad_in.sv",
    "rtl/common/ppmrx_pad_out.sv",
    "rtl/common/ppmrx_reset_sync.sv",
    "rtl/common/ppmrx_sram_1p.sv",
    "rtl/common/ppmrx_sram_2p.sv",
    "rtl/common/ppmrx_sync.sv",
    "rtl/common/ppmrx_revision.sv",
    "rtl/lane/ppmrx_lane_settings.sv",
    "rtl/lane/ppmrx_lane_binner.sv",
    "rtl/lane/ppmrx_lane_writer.sv",
    "rtl/lane/ppmrx_lane_window.sv",
    "rtl/lane/ppmrx_lane_presort.sv",
    "rtl/lane/ppmrx_lane_merge.sv",
    "rtl/lane/ppmrx_lane_ranker.sv",
    "rtl/lane/ppmrx_lane_loop.sv",
    "rtl/lane/ppmrx_lane_decision.sv",
    "rtl/lane/ppmrx_lane.sv",
    "rtl/chip/ppmrx_binomial_rom.sv",
    "rtl/chip/ppmrx_hit_capture.sv",
    "rtl/chip/ppmrx_demapper.sv",
    "rtl/chip/ppmrx_record_fifo.sv",
    "rtl/chip/ppmrx_serializer.sv",
    "rtl/chip/ppmrx_spi_slave.sv",
    "rtl/chip/ppmrx_regfile.sv",
    "rtl/chip/ppmrx_fe_config_writer.sv",
    "rtl/chip/ppmrx_reset_control.sv",
    "rtl/chip/ppmrx_test_control.sv",
    "rtl/chip/ppmrx_core.sv",
    "views/photon_fe/photon_fe_stub.sv",
    "rtl/chip/ppmrx_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "out_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "spi_sck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "defines": {"PPMRX_FIFO_DEPTH": "1024"},
  "bench": {
    "top": "ppmrx_chip_tb",
    "files": ["tb/chip/photon_stream_pkg.sv", "tb/chip/ppmrx_chip_tb.sv"],
    "inc": [],
    "data": ["tests/cases/chip_deep_150"],
    "seconds": 40,
    "plusargs": [
      "+case=workload +case_root=tests/cases/chip_deep_150/ +period_ns=6.666",
      "+case=ppm_plus +case_root=tests/cases/chip_deep_150/ +period_ns=6.666",
      "+case=ppm_minus +case_root=tests/cases/chip_deep_150/ +period_ns=6.666",
      "+case=resets +case_root=tests/cases/chip_deep_150/ +period_ns=6.666",
      "+case=stalls +case_root=tests/cases/chip_deep_150/ +period_ns=6.666",
      "+case=spi +case_root=tests/cases/chip_deep_150/ +period_ns=6.666",
      "+case=kchange +case_root=tests/cases/chip_deep_150/ +period_ns=6.666",
      "+case=slip +case_root=tests/cases/chip_deep_150/ +period_ns=6.666",
      "+case=gains +case_root=tests/cases/chip_deep_150/ +period_ns=6.666",
      "+case=enable +case_root=tests/cases/chip_deep_150/ +period_ns=6.666",
      "+case=enable_resets +case_root=tests/cases/chip_deep_150/ +period_ns=6.666",
      "+case=enable_exchange +case_root=tests/cases/chip_deep_150/ +period_ns=6.666"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ppmrx_model/demapper.py",
  "macros": ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "ppmrx_lane", "photon_fe", "sg13g2_IOPadAnalog"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/chip.mk", "sdc": ["constraints/chip/func.sdc"]},
  "goal": {"figure": "bench_throughput_mbps", "claimed": 356.4},
  "lineage": {"kind": "own", "documents": []}
}
