{
  "top": "ssd_top",
  "files": [
    "build/eco3/src/rtl/ssd_arbiter.v",
    "build/eco3/src/rtl/ssd_bucket_hash.v",
    "build/eco3/src/rtl/ssd_clock_gate.v",
    "build/eco3/src/rtl/ssd_counter.v",
    "build/eco3/src/rtl/ssd_ctl_bridge.v",
    "build/eco3/src/rtl/ssd_ctl_regs.v",
    "build/eco3/src/rtl/ssd_delay.v",
    "build/eco3/src/rtl/ssd_element_hash.v",
    "build/eco3/src/rtl/ssd_engine.v",
    "build/eco3/src/rtl/ssd_engine_settings.v",
    "build/eco3/src/rtl/ssd_gather.v",
    "build/eco3/src/rtl/ssd_hll_estimator.v",
    "build/eco3/src/rtl/ssd_intake.v",
    "build/eco3/src/rtl/ssd_queue.v",
    "build/eco3/src/rtl/ssd_report_queue.v",
    "build/eco3/src/rtl/ssd_rf_64x64.v",
    "build/eco3/src/rtl/ssd_row.v",
    "build/eco3/src/rtl/ssd_sp_256x128.v",
    "build/eco3/src/rtl/ssd_sp_256x32.v",
    "build/eco3/src/rtl/ssd_sync.v",
    "build/eco3/src/rtl/ssd_top.v",
    "build/eco3/src/rtl/ssd_watch_hash.v",
    "build/eco3/src/rtl/ssd_watch_table.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.666,
      "target_ns": 0.666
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
      "build/eco3/src/tb/ssd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco3/src/tests/cases-1500mhz"
    ],
    "plusargs": [
      "+test=workload +cases=build/eco3/src/tests/cases-1500mhz",
      "+test=bursts +cases=build/eco3/src/tests/cases-1500mhz",
      "+test=epoch_wrap +cases=build/eco3/src/tests/cases-1500mhz",
      "+test=merge +cases=build/eco3/src/tests/cases-1500mhz",
      "+test=threshold +cases=build/eco3/src/tests/cases-1500mhz",
      "+test=overflow +cases=build/eco3/src/tests/cases-1500mhz",
      "+test=core_reset +cases=build/eco3/src/tests/cases-1500mhz",
      "+test=cfg_reset +cases=build/eco3/src/tests/cases-1500mhz",
      "+test=both_resets +cases=build/eco3/src/tests/cases-1500mhz",
      "+test=epoch_bits +cases=build/eco3/src/tests/cases-1500mhz",
      "+test=watch_sweep +cases=build/eco3/src/tests/cases-1500mhz",
      "+test=key_writes +cases=build/eco3/src/tests/cases-1500mhz"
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
      "flow/constraints/ssd_top-1500mhz.func.sdc"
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
