{
  "top": "dsync",
  "files": [
    "build/release/fifo_clear/rtl/sync_2ff.sv",
    "build/release/fifo_clear/rtl/reset_sync.sv",
    "build/release/fifo_clear/rtl/clock_mux.sv",
    "build/release/fifo_clear/rtl/clock_gate.sv",
    "build/release/fifo_clear/rtl/sram_2p_512x16.sv",
    "build/release/fifo_clear/rtl/sram_2p_256x16.sv",
    "build/release/fifo_clear/rtl/sram_2p_256x32.sv",
    "build/release/fifo_clear/rtl/sram_1p_256x64.sv",
    "build/release/fifo_clear/rtl/line_input.sv",
    "build/release/fifo_clear/rtl/async_fifo.sv",
    "build/release/fifo_clear/rtl/fifo_pop.sv",
    "build/release/fifo_clear/rtl/packet_decoder.sv",
    "build/release/fifo_clear/rtl/config_table.sv",
    "build/release/fifo_clear/rtl/in_port.sv",
    "build/release/fifo_clear/rtl/es_writer.sv",
    "build/release/fifo_clear/rtl/nco_update.sv",
    "build/release/fifo_clear/rtl/out_calendar.sv",
    "build/release/fifo_clear/rtl/fill_monitor.sv",
    "build/release/fifo_clear/rtl/loop_filter.sv",
    "build/release/fifo_clear/rtl/dsync.sv"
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
      "period_ns": 40.0,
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
      "build/release/fifo_clear/model/dsync_model.sv",
      "build/release/fifo_clear/tb/dsync_tb.sv"
    ],
    "inc": [
      "build/release/fifo_clear/tb"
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
      "+test=line_reset+fifo_overflow_idle",
      "+test=reset_min+fifo_overflow_reset +seed=1",
      "+test=reset_min+fifo_overflow_reset +seed=2",
      "+test=slip",
      "+test=mixed",
      "+test=clear_alarms+fifo_overflow_clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/release/fifo_clear/model/dsync_model.sv",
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
