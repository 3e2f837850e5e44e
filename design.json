{
  "top": "hummock",
  "files": [
    "rtl/hummock_pkg.sv",
    "rtl/cell_sync.sv",
    "rtl/cell_clock_gate.sv",
    "rtl/cell_clock_mux.sv",
    "rtl/cell_reset_mux.sv",
    "rtl/cell_scan_out.sv",
    "rtl/bist_collar.sv",
    "rtl/sram_1p_1024x64.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/link_rx.sv",
    "rtl/link_fifo.sv",
    "rtl/facet_correct.sv",
    "rtl/shot_seq.sv",
    "rtl/write_xbar.sv",
    "rtl/bank_queue.sv",
    "rtl/hist_bank.sv",
    "rtl/peak_pick.sv",
    "rtl/readout.sv",
    "rtl/hist_core.sv",
    "rtl/ret_fifo.sv",
    "rtl/ret_tx.sv",
    "rtl/ret_port.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_file.sv",
    "rtl/mbist.sv",
    "rtl/perf_monitor.sv",
    "rtl/clk_rst.sv",
    "rtl/hummock_core.sv",
    "rtl/hummock.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "link_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sclk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hummock_tb",
    "files": [
      "tb/hist_model.sv",
      "tb/hummock_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=worst +seed=2",
      "+test=pixels +seed=3",
      "+test=peaks +seed=4",
      "+test=saturate +seed=5",
      "+test=retport +seed=6",
      "+test=spi +seed=7",
      "+test=bist +seed=8",
      "+test=resets +seed=9",
      "+test=powerup +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/hist_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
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
