{
  "top": "bbfb_core",
  "files": [
    "rtl/bbfb_clock_gate.sv",
    "rtl/bbfb_clock_mux.sv",
    "rtl/bbfb_reset_sync.sv",
    "rtl/bbfb_clocks.sv",
    "rtl/bbfb_hist_ram.sv",
    "rtl/bbfb_lane_config.sv",
    "rtl/bbfb_lane_product.sv",
    "rtl/bbfb_lane_gain.sv",
    "rtl/bbfb_lane.sv",
    "rtl/bbfb_table_ram.sv",
    "rtl/bbfb_table.sv",
    "rtl/bbfb_fill_monitor.sv",
    "rtl/bbfb_slot_counter.sv",
    "rtl/bbfb_scheduler.sv",
    "rtl/bbfb_crossbar.sv",
    "rtl/bbfb_reorder.sv",
    "rtl/bbfb_status.sv",
    "rtl/bbfb_host_bridge.sv",
    "rtl/bbfb_regfile.sv",
    "rtl/bbfb_axi_slave.sv",
    "rtl/bbfb_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_s",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_s_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bbfb_tb",
    "files": [
      "tb/bbfb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=harmonics",
      "+test=harmonic_write",
      "+test=lock",
      "+test=resets",
      "+test=crossings",
      "+test=sweep",
      "+test=host",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bbfb_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "bbfb_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bbfb_core/config.mk",
    "sdc": [
      "constraints/bbfb_core.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
