{
  "top": "hcal_tpg",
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
    "rtl/ihp/tpg_clock_gate.sv",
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
    "rtl/ihp/tpg_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "clk_ro",
      "period_ns": 12.474,
      "target_ns": 12.474
    },
    {
      "port": "clk_ahb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ro_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hcal_tpg_tb",
    "files": [
      "tb/tpg_model_pkg.sv",
      "tb/hcal_tpg_tb.sv"
    ],
    "inc": [],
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
      "+test=scan +seed=10",
      "+test=saturate +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tpg_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "tpg_tower"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hcal_tpg.sdc"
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
