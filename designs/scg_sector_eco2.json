{
  "top": "scg_sector",
  "files": [
    "build/eco2_sector/src/rtl/lib/scg_clock_gate.sv",
    "build/eco2_sector/src/rtl/sector/scg_threshold_ram.sv",
    "build/eco2_sector/src/rtl/sector/scg_bank.sv",
    "build/eco2_sector/src/rtl/sector/scg_threshold.sv",
    "build/eco2_sector/src/rtl/sector/scg_bank_writer.sv",
    "build/eco2_sector/src/rtl/sector/scg_candidate_queue.sv",
    "build/eco2_sector/src/rtl/sector/scg_scheduler.sv",
    "build/eco2_sector/src/rtl/sector/scg_bank_arbiter.sv",
    "build/eco2_sector/src/rtl/sector/scg_crossbar.sv",
    "build/eco2_sector/src/rtl/sector/scg_gather_engine.sv",
    "build/eco2_sector/src/rtl/sector/scg_record_out.sv",
    "build/eco2_sector/src/rtl/sector/scg_sector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "scg_sector_tb",
    "files": [
      "build/eco2_sector/src/model/scg_model_pkg.sv",
      "build/eco2_sector/src/tb/scg_sector_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=cluster_path",
      "+test=contention",
      "+test=worst_contention",
      "+test=short_long",
      "+test=cfg",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=drop_stress",
      "+test=drop_hazard"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scg_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/scg_sector/config.mk",
    "sdc": [
      "constraints/scg_sector_func_a.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cluster_path_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
