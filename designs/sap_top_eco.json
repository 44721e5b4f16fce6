{
  "top": "sap_top",
  "files": [
    "build/sap_top_eco/src/rtl/sap_sram_1p.sv",
    "build/sap_top_eco/src/rtl/sap_clock_gate.sv",
    "build/sap_top_eco/src/rtl/sap_reset_sync.sv",
    "build/sap_top_eco/src/rtl/sap_sync2.sv",
    "build/sap_top_eco/src/rtl/sap_snapshot_buffer.sv",
    "build/sap_top_eco/src/rtl/sap_beam_sequencer.sv",
    "build/sap_top_eco/src/rtl/sap_weight_gen.sv",
    "build/sap_top_eco/src/rtl/sap_mac_lane.sv",
    "build/sap_top_eco/src/rtl/sap_detector.sv",
    "build/sap_top_eco/src/rtl/sap_search_queue.sv",
    "build/sap_top_eco/src/rtl/sap_beam_table.sv",
    "build/sap_top_eco/src/rtl/sap_sector_config.sv",
    "build/sap_top_eco/src/rtl/sap_series_store.sv",
    "build/sap_top_eco/src/rtl/sap_zpc_cross.sv",
    "build/sap_top_eco/src/rtl/sap_zpc_cordic.sv",
    "build/sap_top_eco/src/rtl/sap_zpc_sums.sv",
    "build/sap_top_eco/src/rtl/sap_zpc_fit.sv",
    "build/sap_top_eco/src/rtl/sap_zpc_search.sv",
    "build/sap_top_eco/src/rtl/sap_sector.sv",
    "build/sap_top_eco/src/rtl/sap_reg_frontend.sv",
    "build/sap_top_eco/src/rtl/sap_reg_crossing.sv",
    "build/sap_top_eco/src/rtl/sap_top_config.sv",
    "build/sap_top_eco/src/rtl/sap_strobe_pipe.sv",
    "build/sap_top_eco/src/rtl/sap_sounding_collect.sv",
    "build/sap_top_eco/src/rtl/sap_sounding_store.sv",
    "build/sap_top_eco/src/rtl/sap_handover.sv",
    "build/sap_top_eco/src/rtl/sap_stream_formatter.sv",
    "build/sap_top_eco/src/rtl/sap_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sap_top_tb",
    "files": [
      "build/sap_top_eco/src/tb/sap_tb_reference.sv",
      "build/sap_top_eco/src/tb/sap_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/sap_top_eco/src/tests/cases/golden_config.hex",
      "build/sap_top_eco/src/tests/cases/golden_dims.hex",
      "build/sap_top_eco/src/tests/cases/golden_stim.hex",
      "build/sap_top_eco/src/tests/cases/golden_expect.hex"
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
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/sap_top_eco/src/model/sap_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "sap_sector"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sap_top.sdc"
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
