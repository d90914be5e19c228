{
  "top": "ssd_engine",
  "files": [
    "rtl/ssd_engine.v",
    "rtl/ssd_intake.v",
    "rtl/ssd_bucket_hash.v",
    "rtl/ssd_element_hash.v",
    "rtl/ssd_row.v",
    "rtl/ssd_rf_64x64.v",
    "rtl/ssd_clock_gate.v",
    "rtl/ssd_hll_estimator.v",
    "rtl/ssd_delay.v",
    "rtl/ssd_gather.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ssd_tb",
    "instance": "dut.u_engine0",
    "files": [
      "rtl/ssd_top.v",
      "rtl/ssd_sync.v",
      "rtl/ssd_ctl_bridge.v",
      "rtl/ssd_ctl_regs.v",
      "rtl/ssd_counter.v",
      "rtl/ssd_engine_settings.v",
      "rtl/ssd_report_queue.v",
      "rtl/ssd_queue.v",
      "rtl/ssd_watch_hash.v",
      "rtl/ssd_arbiter.v",
      "rtl/ssd_watch_table.v",
      "rtl/ssd_sp_256x128.v",
      "rtl/ssd_sp_256x32.v",
      "tb/ssd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases-1500mhz"
    ],
    "plusargs": [
      "+test=workload +cases=tests/cases-1500mhz",
      "+test=bursts +cases=tests/cases-1500mhz",
      "+test=epoch_wrap +cases=tests/cases-1500mhz",
      "+test=merge +cases=tests/cases-1500mhz",
      "+test=threshold +cases=tests/cases-1500mhz",
      "+test=overflow +cases=tests/cases-1500mhz",
      "+test=core_reset +cases=tests/cases-1500mhz",
      "+test=cfg_reset +cases=tests/cases-1500mhz",
      "+test=both_resets +cases=tests/cases-1500mhz",
      "+test=epoch_bits +cases=tests/cases-1500mhz",
      "+test=watch_sweep +cases=tests/cases-1500mhz",
      "+test=key_writes +cases=tests/cases-1500mhz"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ssd_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ssd_engine/config.mk",
    "sdc": [
      "flow/constraints/ssd_engine-1500mhz.func.sdc"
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
