{
  "top": "tds_core",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/crossing_timer.sv",
    "rtl/hit_receiver.sv",
    "rtl/hit_aligner.sv",
    "rtl/hit_store.sv",
    "rtl/window.sv",
    "rtl/request_dispatch.sv",
    "rtl/band_lane.sv",
    "rtl/link_framer.sv",
    "rtl/event_counter.sv",
    "rtl/apb_config.sv",
    "rtl/tds_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.237,
      "target_ns": 6.237
    },
    {
      "port": "rx_clk",
      "period_ns": 6.237,
      "target_ns": 6.237
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tds_core_tb",
    "files": [
      "tb/tds_model_pkg.sv",
      "tb/tds_core_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=orbit +seed=1",
      "+test=groups +seed=1",
      "+test=groups +seed=2 +undefined_requests",
      "+test=first_bcr +seed=1 +undefined_requests",
      "+test=realign +seed=1",
      "+test=core_reset +seed=1",
      "+test=rx_reset +seed=1",
      "+test=apb +seed=1",
      "+test=reset_lengths +seed=1",
      "+test=sleep +seed=1",
      "+test=errors +seed=1"
    ],
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tds_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bands_per_kcrossing",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
