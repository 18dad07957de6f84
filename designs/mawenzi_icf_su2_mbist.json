{
  "top": "mawenzi_icf",
  "files": [
    "build/eco-memory-test/src/rtl/icf_test_mux.sv",
    "build/eco-memory-test/src/rtl/icf_mbist.sv",
    "build/eco-memory-test/src/rtl/icf_sram_2p256x32.sv",
    "build/eco-memory-test/src/rtl/icf_clock_gate.sv",
    "build/eco-memory-test/src/rtl/icf_reset_sync.sv",
    "build/eco-memory-test/src/rtl/icf_lattice_mem.sv",
    "build/eco-memory-test/src/rtl/icf_stage_unit.sv",
    "build/eco-memory-test/src/rtl/icf_pred_acc.sv",
    "build/eco-memory-test/src/rtl/icf_slicer.sv",
    "build/eco-memory-test/src/rtl/icf_ctx_sched.sv",
    "build/eco-memory-test/src/rtl/icf_lane.sv",
    "build/eco-memory-test/src/rtl/icf_ctx_router.sv",
    "build/eco-memory-test/src/rtl/icf_cfg_decoder.sv",
    "build/eco-memory-test/src/rtl/icf_out_merge.sv",
    "build/eco-memory-test/src/rtl/icf_err_stats.sv",
    "build/eco-memory-test/src/rtl/icf_capture_pipe.sv",
    "build/eco-memory-test/src/rtl/mawenzi_icf.sv"
  ],
  "inc": [],
  "defines": {
    "ICF_STAGE_UNITS": "2"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2337,
      "target_ns": 7.2337
    },
    {
      "port": "cap_clk",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cap_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mawenzi_icf_tb",
    "files": [
      "build/eco-memory-test/src/model/icf_model_pkg.sv",
      "build/eco-memory-test/src/tb/icf_stimulus_pkg.sv",
      "build/eco-memory-test/src/tb/icf_scoreboard_pkg.sv",
      "build/eco-memory-test/src/tb/icf_memory_pkg.sv",
      "build/eco-memory-test/src/tb/mawenzi_icf_tb.sv"
    ],
    "inc": [],
    "defines": {
      "ICF_STAGE_UNITS": "2",
      "ICF_MEMORY_PORTS_ONLY": "1"
    },
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=wide_phases +memory_first",
      "+test=wide_late +seed=2",
      "+test=wide_narrow +memory_first=stop",
      "+test=handover",
      "+test=workload",
      "+test=config",
      "+test=stats",
      "+test=overflow +saturate=65600",
      "+test=resets +memory_first=reset",
      "+test=reset_min +seed=3",
      "+test=test_mode",
      "+test=order"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco-memory-test/src/model/icf_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "icf_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mawenzi_icf_su2/config.mk",
    "sdc": [
      "build/eco-memory-test/src/constraints/mawenzi_icf_func.sdc"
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
