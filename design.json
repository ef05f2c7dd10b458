{
  "top": "piave_pec",
  "files": [
    "rtl/pec_clock_gate.sv",
    "rtl/pec_clock_mux.sv",
    "rtl/pec_sync.sv",
    "rtl/pec_reset_sync.sv",
    "rtl/pec_clock_ctrl.sv",
    "rtl/pec_sram_512x64.sv",
    "rtl/pec_sram_256x16.sv",
    "rtl/pec_axis_in.sv",
    "rtl/pec_config.sv",
    "rtl/pec_stripe_buffer.sv",
    "rtl/pec_accumulator.sv",
    "rtl/pec_grid_builder.sv",
    "rtl/pec_dose_lane.sv",
    "rtl/pec_axis_out.sv",
    "rtl/pec_mbist_check.sv",
    "rtl/pec_mbist.sv",
    "rtl/piave_pec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "piave_pec_tb",
    "files": [
      "tb/piave_pec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=config",
      "+test=frames",
      "+test=reset",
      "+test=bist",
      "+test=shift",
      "+test=concurrency"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pec_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "turnaround_slack_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}