{
  "top": "mariner_scg",
  "files": [
    "build/eco3/src/rtl/lib/scg_sync.sv",
    "build/eco3/src/rtl/lib/scg_test_mux.sv",
    "build/eco3/src/rtl/lib/scg_test_clock_mux.sv",
    "build/eco3/src/rtl/lib/scg_reset_sync.sv",
    "build/eco3/src/rtl/lib/scg_clock_gate.sv",
    "build/eco3/src/rtl/sector/scg_threshold_ram.sv",
    "build/eco3/src/rtl/sector/scg_bank.sv",
    "build/eco3/src/rtl/sector/scg_threshold.sv",
    "build/eco3/src/rtl/sector/scg_bank_writer.sv",
    "build/eco3/src/rtl/sector/scg_candidate_queue.sv",
    "build/eco3/src/rtl/sector/scg_scheduler.sv",
    "build/eco3/src/rtl/sector/scg_bank_arbiter.sv",
    "build/eco3/src/rtl/sector/scg_crossbar.sv",
    "build/eco3/src/rtl/sector/scg_gather_engine.sv",
    "build/eco3/src/rtl/sector/scg_record_out.sv",
    "build/eco3/src/rtl/sector/scg_sector.sv",
    "build/eco3/src/rtl/top/scg_pad_in.sv",
    "build/eco3/src/rtl/top/scg_pad_out.sv",
    "build/eco3/src/rtl/top/scg_clock_mux.sv",
    "build/eco3/src/rtl/top/scg_tx_divider.sv",
    "build/eco3/src/rtl/top/scg_rx_capture.sv",
    "build/eco3/src/rtl/top/scg_rx_fifo.sv",
    "build/eco3/src/rtl/top/scg_demux.sv",
    "build/eco3/src/rtl/top/scg_record_fifo.sv",
    "build/eco3/src/rtl/top/scg_merge.sv",
    "build/eco3/src/rtl/top/scg_framer.sv",
    "build/eco3/src/rtl/top/scg_spi.sv",
    "build/eco3/src/rtl/top/scg_fifo_peak.sv",
    "build/eco3/src/rtl/top/scg_regs.sv",
    "build/eco3/src/rtl/top/mariner_scg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_b",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "rx_clk",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mariner_scg_tb",
    "files": [
      "build/eco3/src/model/scg_model_pkg.sv",
      "build/eco3/src/tb/scg_chip_pkg.sv",
      "build/eco3/src/tb/mariner_scg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=mode_b",
      "+test=clock_switch",
      "+test=resets",
      "+test=registers",
      "+test=latency_bounds",
      "+test=worst_contention",
      "+test=overflow",
      "+test=spi_frames",
      "+test=stopped_clock",
      "+test=rx_phase",
      "+test=slice_control"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scg_model_pkg.sv",
  "macros": [
    "scg_sector",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mariner_scg/chip.mk",
    "sdc": [
      "constraints/mariner_scg_eco2_func_a.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mcells_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
