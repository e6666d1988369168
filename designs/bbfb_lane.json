{
  "top": "bbfb_lane",
  "files": [
    "rtl/bbfb_clock_gate.sv",
    "rtl/bbfb_hist_ram.sv",
    "rtl/bbfb_lane_config.sv",
    "rtl/bbfb_lane_product.sv",
    "rtl/bbfb_lane_gain.sv",
    "rtl/bbfb_lane.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bbfb_tb",
    "files": [
      "rtl/bbfb_clock_mux.sv",
      "rtl/bbfb_reset_sync.sv",
      "rtl/bbfb_clocks.sv",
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
      "rtl/bbfb_core.sv",
      "tb/bbfb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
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
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bbfb_lane/config.mk",
    "sdc": [
      "constraints/bbfb_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
