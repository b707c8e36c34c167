{
  "top": "dsync",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/line_input.sv",
    "rtl/async_fifo.sv",
    "rtl/fifo_pop.sv",
    "rtl/packet_decoder.sv",
    "rtl/config_table.sv",
    "rtl/in_port.sv",
    "rtl/es_writer.sv",
    "rtl/nco_update.sv",
    "rtl/out_calendar.sv",
    "rtl/fill_monitor.sv",
    "rtl/loop_filter.sv",
    "rtl/dsync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "clk_line",
      "period_ns": 51.44,
      "target_ns": 51.44
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_line_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsync_tb",
    "files": [
      "model/dsync_model.sv",
      "tb/dsync_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=justification",
      "+test=low_fill",
      "+test=config",
      "+test=seed",
      "+test=core_reset",
      "+test=line_reset",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=slip",
      "+test=mixed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsync_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_visit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
