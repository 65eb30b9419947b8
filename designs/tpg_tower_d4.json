{
  "top": "tpg_tower_d4",
  "files": [
    "rtl/tpg_pkg.sv",
    "rtl/tpg_tower.sv",
    "rtl/tpg_frame_control.sv",
    "rtl/tpg_pileup.sv",
    "rtl/tpg_tower_config.sv",
    "rtl/tpg_config_register.sv",
    "rtl/tpg_channel.sv",
    "rtl/tpg_linearize.sv",
    "rtl/tpg_sram_schedule.sv",
    "rtl/tpg_fit.sv",
    "rtl/tpg_phase_select.sv",
    "rtl/ihp/tpg_coef_ram.sv",
    "rtl/ihp/tpg_clock_gate.sv"
  ],
  "inc": [],
  "defines": {
    "TPG_DEPTHS": "4",
    "TPG_DERIVATIVE": "1"
  },
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.316,
      "target_ns": 8.316
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hcal_tpg_tb",
    "files": [
      "rtl/hcal_tpg.sv",
      "rtl/tpg_reset_sync.sv",
      "rtl/tpg_frame.sv",
      "rtl/tpg_ahb_slave.sv",
      "rtl/tpg_config_core.sv",
      "rtl/tpg_tower_result.sv",
      "rtl/tpg_reciprocal.sv",
      "rtl/tpg_primitive.sv",
      "rtl/tpg_history.sv",
      "rtl/tpg_readout.sv",
      "rtl/tpg_raw_bus.sv",
      "rtl/ihp/tpg_hist_ram.sv",
      "rtl/ihp/tpg_sync.sv",
      "tb/tpg_model_pkg.sv",
      "tb/hcal_tpg_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tower0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=fit +seed=2",
      "+test=phase +seed=11",
      "+test=frame +seed=3",
      "+test=bank +seed=4",
      "+test=readout +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_ro +seed=7",
      "+test=reset_ahb +seed=8",
      "+test=reset_all +seed=9",
      "+test=rawbus +seed=10"
    ],
    "defines": {
      "TPG_DEPTHS": "4",
      "TPG_DERIVATIVE": "1"
    }
  },
  "spec": "doc/specification.rst",
  "model": "tb/tpg_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tpg_tower/config.tcl",
    "sdc": [
      "constraints/tpg_tower.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
