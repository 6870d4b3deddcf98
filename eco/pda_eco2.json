{
  "top": "pda_top",
  "files": [
    "build/pda_eco2/src/rtl/clock_gate.sv",
    "build/pda_eco2/src/rtl/reset_sync.sv",
    "build/pda_eco2/src/rtl/sync2.sv",
    "build/pda_eco2/src/rtl/bank_sram.sv",
    "build/pda_eco2/src/rtl/ref_sram.sv",
    "build/pda_eco2/src/rtl/core_ctrl.sv",
    "build/pda_eco2/src/rtl/axi_regs.sv",
    "build/pda_eco2/src/rtl/acc_ctrl.sv",
    "build/pda_eco2/src/rtl/bank_capture.sv",
    "build/pda_eco2/src/rtl/bank_rmw.sv",
    "build/pda_eco2/src/rtl/bin_accum.sv",
    "build/pda_eco2/src/rtl/demod_ctrl.sv",
    "build/pda_eco2/src/rtl/demod_lane.sv",
    "build/pda_eco2/src/rtl/demod_sum.sv",
    "build/pda_eco2/src/rtl/pix_in.sv",
    "build/pda_eco2/src/rtl/accum.sv",
    "build/pda_eco2/src/rtl/trk_in.sv",
    "build/pda_eco2/src/rtl/trk_min.sv",
    "build/pda_eco2/src/rtl/trk_pe.sv",
    "build/pda_eco2/src/rtl/trk_ref.sv",
    "build/pda_eco2/src/rtl/trk_subpix.sv",
    "build/pda_eco2/src/rtl/trk_window.sv",
    "build/pda_eco2/src/rtl/tracker.sv",
    "build/pda_eco2/src/rtl/pda_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.43,
      "target_ns": 11.43
    },
    {
      "port": "axi_clk",
      "period_ns": 22.86,
      "target_ns": 22.86
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_pda",
    "files": [
      "build/pda_eco2/src/tb/tb_pda.sv"
    ],
    "inc": [],
    "data": [
      "build/pda_eco2/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/pda_eco2/src/tests/cases",
      "+test=axi +seed=2 +cases=build/pda_eco2/src/tests/cases",
      "+test=reset_core +seed=1 +cases=build/pda_eco2/src/tests/cases",
      "+test=reset_axi +seed=2 +cases=build/pda_eco2/src/tests/cases",
      "+test=reset_both +seed=3 +cases=build/pda_eco2/src/tests/cases",
      "+test=reset_sweep +seed=5 +cases=build/pda_eco2/src/tests/cases",
      "+test=tracker +seed=4 +cases=build/pda_eco2/src/tests/cases",
      "+test=border +seed=7 +cases=build/pda_eco2/src/tests/cases",
      "+test=clear_cut +seed=8 +cases=build/pda_eco2/src/tests/cases",
      "+test=frame_errors +seed=6 +cases=build/pda_eco2/src/tests/cases",
      "+test=axi_errors +seed=9 +cases=build/pda_eco2/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/pda_eco2/src/model/pda_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
