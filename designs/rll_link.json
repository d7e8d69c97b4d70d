{
  "top": "rll_link",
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
    "rtl/macro/fakeregfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "link_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rll_link_tb",
    "files": [
      "tb/link/rll_tb_pkg.sv",
      "tb/link/rll_tb_channel.sv",
      "tb/link/rll_tb_coord.sv",
      "tb/link/rll_tb_fabric.sv",
      "tb/link/rll_tb_far_end.sv",
      "tb/link/rll_tb_receiver.sv",
      "tb/link/rll_tb_rx_track.sv",
      "tb/link/rll_tb_tx_monitor.sv",
      "tb/link/rll_link_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=errors",
      "+test=widths",
      "+test=standby",
      "+test=reset_far",
      "+test=reset_near",
      "+test=one_class",
      "+test=random +seed=1",
      "+test=random +seed=2 +leader=0",
      "+test=model_cases",
      "+test=review_cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rll_link.cfg.tcl",
    "sdc": [
      "constraints/rll_link.sdc"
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
