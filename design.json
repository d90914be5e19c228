{
  "top": "ssd_top",
  "files": [
    "rtl/ssd_arbiter.v",
    "rtl/ssd_bucket_hash.v",
    "rtl/ssd_clock_gate.v",
    "rtl/ssd_counter.v",
    "rtl/ssd_ctl_bridge.v",
    "rtl/ssd_ctl_regs.v",
    "rtl/ssd_delay.v",
    "rtl/ssd_element_hash.v",
    "rtl/ssd_engine.v",
    "rtl/ssd_engine_settings.v",
    "rtl/ssd_gather.v",
    "rtl/ssd_hll_estimator.v",
    "rtl/ssd_intake.v",
    "rtl/ssd_queue.v",
    "rtl/ssd_report_queue.v",
    "rtl/ssd_rf_64x64.v",
    "rtl/ssd_row.v",
    "rtl/ssd_sp_256x128.v",
    "rtl/ssd_sp_256x32.v",
    "rtl/ssd_sync.v",
    "rtl/ssd_top.v",
    "rtl/ssd_watch_hash.v",
    "rtl/ssd_watch_table.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "cfg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ssd_tb",
    "files": [
      "tb/ssd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=bursts",
      "+test=epoch_wrap",
      "+test=merge",
      "+test=threshold",
      "+test=overflow",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets",
      "+test=epoch_bits",
      "+test=watch_sweep",
      "+test=key_writes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ssd_model.py",
  "macros": [
    "ssd_engine",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ssd_top/config.mk",
    "sdc": [
      "flow/constraints/ssd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA Based Highly Efficient AES Implementation"
    ]
  }
}
