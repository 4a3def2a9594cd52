{
  "top": "tdu",
  "files": [
    "build/reset_safe/src/rtl/tdu_pkg.sv",
    "build/reset_safe/src/rtl/clock_gate.sv",
    "build/reset_safe/src/rtl/reset_sync.sv",
    "build/reset_safe/src/rtl/reset_sync_clocked.sv",
    "build/reset_safe/src/rtl/sram_2p_512x32.sv",
    "build/reset_safe/src/rtl/rx_coeff.sv",
    "build/reset_safe/src/rtl/rx_input.sv",
    "build/reset_safe/src/rtl/rx_buffer.sv",
    "build/reset_safe/src/rtl/rx_interp.sv",
    "build/reset_safe/src/rtl/rx_corr.sv",
    "build/reset_safe/src/rtl/rx_ring.sv",
    "build/reset_safe/src/rtl/tdu_rx.sv",
    "build/reset_safe/src/rtl/sync_bit.sv",
    "build/reset_safe/src/rtl/sram_1p_256x16.sv",
    "build/reset_safe/src/rtl/sram_1p_256x48.sv",
    "build/reset_safe/src/rtl/tdu_ingress.sv",
    "build/reset_safe/src/rtl/tdu_egress.sv",
    "build/reset_safe/src/rtl/tdu_pilot.sv",
    "build/reset_safe/src/rtl/tdu_collect.sv",
    "build/reset_safe/src/rtl/tdu_peak.sv",
    "build/reset_safe/src/rtl/tdu_solve.sv",
    "build/reset_safe/src/rtl/tdu_regs.sv",
    "build/reset_safe/src/rtl/tdu_seq.sv",
    "build/reset_safe/src/rtl/tdu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "reg_clk",
      "period_ns": 33.333,
      "target_ns": 33.333
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "tdu_tb",
    "files": [
      "build/reset_safe/src/tb/tdu_tb_pkg.sv",
      "build/reset_safe/src/tb/tdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=smooth +seed=2",
      "+test=rst_core +seed=3",
      "+test=rst_reg +seed=4",
      "+test=rst_min +seed=5",
      "+test=rst_min +seed=6",
      "+test=collide +seed=7",
      "+test=lags +seed=8",
      "+test=gaps +seed=9",
      "+test=steps +seed=10",
      "+test=limits +seed=11",
      "+test=hold +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tdu_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "tdu_rx"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tdu/setup.tcl",
    "sdc": [
      "constraints/tdu.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
