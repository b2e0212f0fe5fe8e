{
  "top": "rld_slice",
  "files": [
    "rtl/rld_pkg.sv",
    "rtl/rld_clock_gate.sv",
    "rtl/rld_fifo.sv",
    "rtl/rld_run_sram.sv",
    "rtl/rld_dir_sram.sv",
    "rtl/rld_sweep.sv",
    "rtl/rld_pack.sv",
    "rtl/rld_run_queue.sv",
    "rtl/rld_prior_queue.sv",
    "rtl/rld_row_ctrl.sv",
    "rtl/rld_bank_port.sv",
    "rtl/rld_result_out.sv",
    "rtl/rld_engine.sv",
    "rtl/rld_reset_sync.sv",
    "rtl/rld_bank_sram.sv",
    "rtl/rld_queue.sv",
    "rtl/rld_rr_arbiter.sv",
    "rtl/rld_dispatch.sv",
    "rtl/rld_xbar.sv",
    "rtl/rld_merge.sv",
    "rtl/rld_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rld_slice_tb",
    "files": [
      "tb/rld_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=classes",
      "+case=dense +then=reset_reads",
      "+case=threshold +then=reset_ports",
      "+case=threshold_reset",
      "+case=errors",
      "+case=config +then=heal_all",
      "+case=close +then=no_prior",
      "+case=reset",
      "+case=contention +stall=60 +seed=3",
      "+case=workload",
      "+case=even_rows",
      "+case=random +stall=30 +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rld_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "rld_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rld_slice/config.mk",
    "sdc": [
      "constraints/rld_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_runs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
