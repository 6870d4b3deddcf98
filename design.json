{
  "top": "pda_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync2.sv",
    "rtl/bank_sram.sv",
    "rtl/ref_sram.sv",
    "rtl/core_ctrl.sv",
    "rtl/axi_regs.sv",
    "rtl/acc_ctrl.sv",
    "rtl/bank_capture.sv",
    "rtl/bank_rmw.sv",
    "rtl/bin_accum.sv",
    "rtl/demod_ctrl.sv",
    "rtl/demod_lane.sv",
    "rtl/demod_sum.sv",
    "rtl/pix_in.sv",
    "rtl/accum.sv",
    "rtl/trk_in.sv",
    "rtl/trk_min.sv",
    "rtl/trk_pe.sv",
    "rtl/trk_ref.sv",
    "rtl/trk_subpix.sv",
    "rtl/trk_window.sv",
    "rtl/tracker.sv",
    "rtl/pda_top.sv"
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
      "tb/tb_pda.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=axi +seed=2",
      "+test=reset_core +seed=1",
      "+test=reset_axi +seed=2",
      "+test=reset_both +seed=3",
      "+test=reset_sweep +seed=5",
      "+test=tracker +seed=4",
      "+test=frame_errors +seed=6"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pda_model.py",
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
