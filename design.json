{
  "top": "tern_dpd",
  "files": [
    "rtl/tern_sync.sv",
    "rtl/tern_reset_sync.sv",
    "rtl/tern_clock_gate.sv",
    "rtl/tern_sram_256x32.sv",
    "rtl/tern_sram_64x64.sv",
    "rtl/tern_core_reset.sv",
    "rtl/tern_apb_bridge.sv",
    "rtl/tern_revision.sv",
    "rtl/tern_regfile.sv",
    "rtl/tern_est_divider.sv",
    "rtl/tern_refl_est.sv",
    "rtl/tern_fpd_coef_reg.sv",
    "rtl/tern_fpd_horner_step.sv",
    "rtl/tern_fpd.sv",
    "rtl/tern_grid_cell.sv",
    "rtl/tern_grid_interp.sv",
    "rtl/tern_grid_blend.sv",
    "rtl/tern_grid.sv",
    "rtl/tern_corr_basis.sv",
    "rtl/tern_corr_mac.sv",
    "rtl/tern_capture.sv",
    "rtl/tern_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tern_dpd_tb",
    "files": [
      "tb/tern_tb_pkg.sv",
      "tb/tern_dpd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=apb +seed=2",
      "+test=streams +seed=3",
      "+test=swap +seed=4",
      "+test=est +seed=5",
      "+test=interp +seed=6",
      "+test=race +seed=7",
      "+test=blend +seed=8",
      "+test=capture +seed=9",
      "+test=reset_core +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=reset_apb +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_both +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tern_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tern_dpd_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}