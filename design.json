{
  "top": "tne_top",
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
    "rtl/tne_tx_fifo.sv",
    "rtl/tne_apb.sv",
    "rtl/tne_ib_half.sv",
    "rtl/tne_ibc.sv",
    "rtl/tne_ob_half.sv",
    "rtl/tne_obc.sv",
    "rtl/tne_sram_128x64.sv",
    "rtl/tne_tap.sv",
    "rtl/tne_rst_tree.sv",
    "rtl/tne_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "phy0_rx0_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "phy0_rx1_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "phy1_rx0_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "phy1_rx1_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "phy2_rx0_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "phy2_rx1_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "phy3_rx0_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "phy3_rx1_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "phy4_rx0_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "phy4_rx1_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "phy5_rx0_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "phy5_rx1_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "phy6_rx0_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "phy6_rx1_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "phy7_rx0_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "phy7_rx1_clk",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "phy0_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy1_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy2_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy3_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy4_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy5_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy6_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy7_tx_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy0_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy0_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy1_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy1_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy2_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy2_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy3_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy3_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy4_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy4_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy5_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy5_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy6_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy6_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy7_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy7_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy0_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy1_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy2_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy3_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy4_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy5_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy6_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy7_tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tne_tb",
    "files": [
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
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tne_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "tne_link"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tne_top.tcl",
    "sdc": [
      "flow/constraints/tne_top.func.sdc"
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
