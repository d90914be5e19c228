// Simulation sources of ssd_top and its testbench, relative to the project root
rtl/ssd_arbiter.v
rtl/ssd_bucket_hash.v
rtl/ssd_clock_gate.v
rtl/ssd_counter.v
rtl/ssd_ctl_bridge.v
rtl/ssd_ctl_regs.v
rtl/ssd_delay.v
rtl/ssd_element_hash.v
rtl/ssd_engine.v
rtl/ssd_engine_settings.v
rtl/ssd_gather.v
rtl/ssd_hll_estimator.v
rtl/ssd_intake.v
rtl/ssd_queue.v
rtl/ssd_report_queue.v
rtl/ssd_rf_64x64.v
rtl/ssd_row.v
rtl/ssd_sp_256x128.v
rtl/ssd_sp_256x32.v
rtl/ssd_sync.v
rtl/ssd_top.v
rtl/ssd_watch_hash.v
rtl/ssd_watch_table.v
rtl/models/ICGx1_ASAP7_75t_R.v
rtl/models/fakeram7_256x32.v
rtl/models/fakeram_256x128.v
rtl/models/fakeregfile_64x64.v
tb/ssd_tb.sv
