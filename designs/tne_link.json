{
  "top": "tne_link",
  "files": [
    "rtl/tne_pkg.sv",
    "rtl/tne_sync.sv",
    "rtl/tne_cg.sv",
    "rtl/tne_crc32_64.sv",
    "rtl/tne_crc8_56.sv",
    "rtl/tne_deskew.sv",
    "rtl/tne_eb.sv",
    "rtl/tne_lane_rx.sv",
    "rtl/tne_lane_tx.sv",
    "rtl/tne_link.sv",
    "rtl/tne_link_rx.sv",
    "rtl/tne_link_tx.sv",
    "rtl/tne_replay.sv",
    "rtl/tne_rq.sv",
    "rtl/tne_rst_sync.sv",
    "rtl/tne_sram_64x256.sv",
    "rtl/tne_tx_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy_rx0_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "phy_rx1_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "phy_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "phy_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy_tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tne_tb",
    "files": [
      "rtl/tne_apb.sv",
      "rtl/tne_ib_half.sv",
      "rtl/tne_ibc.sv",
      "rtl/tne_ob_half.sv",
      "rtl/tne_obc.sv",
      "rtl/tne_sram_128x64.sv",
      "rtl/tne_tap.sv",
      "rtl/tne_top.sv",
      "tb/tne_model.sv",
      "tb/tne_tb_pkg.sv",
      "tb/tne_tb_partner.sv",
      "tb/tne_tb_host.sv",
      "tb/tne_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=apb",
      "+test=phy_reset",
      "+test=partner_reset",
      "+test=replay",
      "+test=errors",
      "+test=credits",
      "+test=axi",
      "+test=pacing",
      "+test=markers"
    ],
    "instance": "dut.u_link0"
  },
  "spec": "doc/spec.rst",
  "model": "tb/tne_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tne_link.tcl",
    "sdc": [
      "flow/constraints/tne_link.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_datagram_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "N. Meyer, The QPACE Supercomputer: Applications of Random Matrix Theory in Two-Colour Quantum Chromodynamics, dissertation, University of Regensburg"
    ]
  }
}
