{
  "top": "rll_top",
  "files": [
    "rtl/link/rll_pkg.sv",
    "rtl/link/rll_crc16.sv",
    "rtl/link/rll_tx_ingress.sv",
    "rtl/link/rll_replay.sv",
    "rtl/link/rll_tx_select.sv",
    "rtl/link/rll_tx_conv.sv",
    "rtl/link/rll_rx_conv.sv",
    "rtl/link/rll_rx_check.sv",
    "rtl/link/rll_rx_buffer.sv",
    "rtl/link/rll_psc.sv",
    "rtl/link/rll_link.sv",
    "rtl/common/rll_sram_128x64.sv",
    "rtl/common/rll_sram_64x64.sv",
    "rtl/common/rll_clock_gate.sv",
    "rtl/common/rll_sync.sv",
    "rtl/common/rll_reset_sync.sv",
    "rtl/macro/fakeregfile_128x64.sv",
    "rtl/macro/fakeregfile_64x64.sv",
    "rtl/top/rll_predict.sv",
    "rtl/top/rll_coord.sv",
    "rtl/top/rll_counters.sv",
    "rtl/top/rll_ahb_port.sv",
    "rtl/top/rll_reg_cdc_fab.sv",
    "rtl/top/rll_reg_cdc_link.sv",
    "rtl/top/rll_regs.sv",
    "rtl/top/rll_pipe.sv",
    "rtl/top/rll_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "link_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rll_top_tb",
    "files": [
      "tb/top/rll_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=coord",
      "+test=link_reset",
      "+test=fab_reset",
      "+test=standby",
      "+test=random +seed=1",
      "+test=errors",
      "+test=widths",
      "+test=credits",
      "+test=review",
      "+test=far_end"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "rll_link"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rll_top.cfg.tcl",
    "sdc": [
      "constraints/rll_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_data_flits_per_kclk",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
