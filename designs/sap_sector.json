{
  "top": "sap_sector",
  "files": [
    "rtl/sap_sram_1p.sv",
    "rtl/sap_clock_gate.sv",
    "rtl/sap_reset_sync.sv",
    "rtl/sap_sync2.sv",
    "rtl/sap_snapshot_buffer.sv",
    "rtl/sap_beam_sequencer.sv",
    "rtl/sap_weight_gen.sv",
    "rtl/sap_mac_lane.sv",
    "rtl/sap_detector.sv",
    "rtl/sap_search_queue.sv",
    "rtl/sap_beam_table.sv",
    "rtl/sap_sector_config.sv",
    "rtl/sap_series_store.sv",
    "rtl/sap_zpc_cross.sv",
    "rtl/sap_zpc_cordic.sv",
    "rtl/sap_zpc_sums.sv",
    "rtl/sap_zpc_fit.sv",
    "rtl/sap_zpc_search.sv",
    "rtl/sap_sector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sap_top_tb",
    "files": [
      "rtl/sap_reg_frontend.sv",
      "rtl/sap_reg_crossing.sv",
      "rtl/sap_top_config.sv",
      "rtl/sap_strobe_pipe.sv",
      "rtl/sap_sounding_collect.sv",
      "rtl/sap_sounding_store.sv",
      "rtl/sap_handover.sv",
      "rtl/sap_stream_formatter.sv",
      "rtl/sap_top.sv",
      "tb/sap_tb_reference.sv",
      "tb/sap_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/golden_config.hex",
      "tests/cases/golden_dims.hex",
      "tests/cases/golden_stim.hex",
      "tests/cases/golden_expect.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=strobe_align",
      "+test=ping_edges",
      "+test=backpressure",
      "+test=reg_reset",
      "+test=core_reset",
      "+test=regmap",
      "+test=full_gates",
      "+test=late_strobe",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2"
    ],
    "instance": "dut.u_sector0"
  },
  "spec": "doc/spec.rst",
  "model": "model/sap_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sap_sector.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
