{
  "top": "tdu_rx",
  "files": [
    "rtl/tdu_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/rx_coeff.sv",
    "rtl/rx_input.sv",
    "rtl/rx_buffer.sv",
    "rtl/rx_interp.sv",
    "rtl/rx_corr.sv",
    "rtl/rx_ring.sv",
    "rtl/tdu_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tdu_tb",
    "files": [
      "rtl/sync_bit.sv",
      "rtl/sram_1p_256x16.sv",
      "rtl/sram_1p_256x48.sv",
      "rtl/tdu_ingress.sv",
      "rtl/tdu_egress.sv",
      "rtl/tdu_pilot.sv",
      "rtl/tdu_collect.sv",
      "rtl/tdu_peak.sv",
      "rtl/tdu_solve.sv",
      "rtl/tdu_regs.sv",
      "rtl/tdu_seq.sv",
      "rtl/tdu.sv",
      "tb/tdu_tb_pkg.sv",
      "tb/tdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "instance": "dut.u_rx0",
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
      "+test=limits +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tdu_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tdu_rx/setup.tcl",
    "sdc": [
      "constraints/tdu_rx.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
