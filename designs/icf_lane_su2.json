{
  "top": "icf_lane",
  "files": [
    "rtl/icf_sram_2p256x32.sv",
    "rtl/icf_clock_gate.sv",
    "rtl/icf_reset_sync.sv",
    "rtl/icf_lattice_mem.sv",
    "rtl/icf_stage_unit.sv",
    "rtl/icf_pred_acc.sv",
    "rtl/icf_slicer.sv",
    "rtl/icf_ctx_sched.sv",
    "rtl/icf_lane.sv"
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mawenzi_icf_tb",
    "files": [
      "rtl/icf_ctx_router.sv",
      "rtl/icf_cfg_decoder.sv",
      "rtl/icf_out_merge.sv",
      "rtl/icf_err_stats.sv",
      "rtl/icf_capture_pipe.sv",
      "rtl/mawenzi_icf.sv",
      "model/icf_model_pkg.sv",
      "tb/icf_stimulus_pkg.sv",
      "tb/icf_scoreboard_pkg.sv",
      "tb/mawenzi_icf_tb.sv"
    ],
    "inc": [],
    "defines": {
      "ICF_STAGE_UNITS": "2"
    },
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=wide_phases",
      "+test=wide_late +seed=2",
      "+test=wide_narrow",
      "+test=handover",
      "+test=workload",
      "+test=config",
      "+test=stats",
      "+test=overflow +saturate=65600",
      "+test=resets",
      "+test=reset_min +seed=3",
      "+test=test_mode",
      "+test=order"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/icf_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/icf_lane_su2/config.mk",
    "sdc": [
      "constraints/icf_lane_func.sdc"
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