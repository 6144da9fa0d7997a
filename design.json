{
  "top": "rxfab",
  "files": [
    "rtl/rxfab_pkg.sv",
    "rtl/cdc_sync.sv",
    "rtl/rst_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/rxlane_aligner.sv",
    "rtl/rxlane_dec8b10b.sv",
    "rtl/rxlane_framer.sv",
    "rtl/rxlane_gearbox.sv",
    "rtl/rxlane_skip.sv",
    "rtl/rxlane_rx.sv",
    "rtl/rxlane_ctrl.sv",
    "rtl/rxlane_fifo.sv",
    "rtl/rxlane_ram.sv",
    "rtl/rxlane_track.sv",
    "rtl/rxlane_unpack.sv",
    "rtl/rxlane_bist.sv",
    "rtl/rxlane.sv",
    "rtl/id_revision.sv",
    "rtl/rxfab_regs.sv",
    "rtl/rxfab_cfg_cdc.sv",
    "rtl/rxfab_bond.sv",
    "rtl/rxfab_drift.sv",
    "rtl/rxfab_mux.sv",
    "rtl/rxfab_bist.sv",
    "rtl/rxfab.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "rx_clk_0",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk_1",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk_2",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk_3",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk_4",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk_5",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk_6",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk_7",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxfab_tb",
    "files": [
      "model/lane_model_pkg.sv",
      "model/scoreboard_pkg.sv",
      "tb/rxfab_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=skp_add",
      "+test=skp_drop",
      "+test=legacy",
      "+test=bonding",
      "+test=drift",
      "+test=markers",
      "+test=resets",
      "+test=protocol",
      "+test=bist"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/lane_model_pkg.sv",
  "macros": [
    "rxlane",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxfab/settings.tcl",
    "sdc": [
      "sdc/rxfab/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
