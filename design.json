{
  "top": "mobara_chip",
  "files": [
    "rtl/mobara_pkg.sv",
    "rtl/mobara_clock_gate.sv",
    "rtl/mobara_window_ram.sv",
    "rtl/mobara_state_ram.sv",
    "rtl/mobara_lane.sv",
    "rtl/mobara_write_buffer.sv",
    "rtl/mobara_scrubber.sv",
    "rtl/mobara_slice_bist.sv",
    "rtl/mobara_slice.sv",
    "rtl/mobara_sync.sv",
    "rtl/mobara_reset_sync.sv",
    "rtl/mobara_clock_mux.sv",
    "rtl/mobara_tick_extend.sv",
    "rtl/mobara_rescan_queue.sv",
    "rtl/mobara_scheduler.sv",
    "rtl/mobara_decision.sv",
    "rtl/mobara_cluster_table.sv",
    "rtl/mobara_spine.sv",
    "rtl/mobara_rx_front.sv",
    "rtl/mobara_input_fifo.sv",
    "rtl/mobara_spi_slave.sv",
    "rtl/mobara_regfile.sv",
    "rtl/mobara_record_fifo.sv",
    "rtl/mobara_transmitter.sv",
    "rtl/mobara_burst_alarm.sv",
    "rtl/mobara_bist_ctrl.sv",
    "rtl/mobara_core.sv",
    "rtl/mobara_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mobara_chip_tb",
    "files": [
      "model/mobara_model.sv",
      "tb/mobara_chip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=clusters",
      "+test=review",
      "+test=config",
      "+test=spi",
      "+test=resets",
      "+test=idle",
      "+test=scrub",
      "+test=epoch",
      "+test=output",
      "+test=overflow",
      "+test=bist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mobara_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "mobara_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chip/config.mk",
    "sdc": [
      "constraints/mobara_chip_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_hit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
