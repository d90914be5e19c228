name,figure,value
ssd_engine,bench_latency_cycles,16
ssd_engine,bench_throughput_per_kcycle,1000
ssd_engine,cell_area_um2,5663.29
ssd_engine,core_area_um2,20362.2
ssd_engine,die_area_um2,21190.1
ssd_engine,excepted_endpoints,0
ssd_engine,exceptions,1
ssd_engine,hold_slack_ns,0.008933
ssd_engine,period_ns,0.714
ssd_engine,power_mw,126.994
ssd_engine,setup_slack_ns,0.025961
ssd_engine,synth_cells,29731
ssd_engine,timed_endpoints,43763
ssd_engine,wire_length_um,307364
ssd_engine-1500mhz,bench_latency_cycles,16
ssd_engine-1500mhz,bench_throughput_per_kcycle,1000
ssd_engine-1500mhz,cell_area_um2,5676.55
ssd_engine-1500mhz,core_area_um2,20362.2
ssd_engine-1500mhz,die_area_um2,21190.1
ssd_engine-1500mhz,excepted_endpoints,0
ssd_engine-1500mhz,exceptions,1
ssd_engine-1500mhz,hold_slack_ns,0.009093
ssd_engine-1500mhz,period_ns,0.666
ssd_engine-1500mhz,power_mw,131.047
ssd_engine-1500mhz,setup_slack_ns,0.01407
ssd_engine-1500mhz,synth_cells,28983
ssd_engine-1500mhz,timed_endpoints,43733
ssd_engine-1500mhz,wire_length_um,308029
ssd_engine-revb,bench_latency_cycles,16
ssd_engine-revb,bench_throughput_per_kcycle,1000
ssd_engine-revb,cell_area_um2,5843.36
ssd_engine-revb,core_area_um2,20362.2
ssd_engine-revb,die_area_um2,21190.1
ssd_engine-revb,excepted_endpoints,0
ssd_engine-revb,exceptions,1
ssd_engine-revb,hold_slack_ns,0.009134
ssd_engine-revb,period_ns,0.714
ssd_engine-revb,power_mw,127.337
ssd_engine-revb,setup_slack_ns,0.022499
ssd_engine-revb,synth_cells,29731
ssd_engine-revb,timed_endpoints,43763
ssd_engine-revb,wire_length_um,313650
ssd_top,bench_latency_cycles,16
ssd_top,bench_throughput_per_kcycle,1000
ssd_top,cell_area_um2,6336.82
ssd_top,core_area_um2,105408
ssd_top,die_area_um2,106827
ssd_top,excepted_endpoints,2496
ssd_top,exceptions,25
ssd_top,hold_slack_ns,0.011341
ssd_top,max_delays_ns,0.714
ssd_top,period_ns,0.714
ssd_top,power_mw,535.8
ssd_top,setup_slack_ns,0.02159
ssd_top,synth_cells,27659
ssd_top,timed_endpoints,55645
ssd_top,wire_length_um,379176
ssd_top-1500mhz,bench_latency_cycles,16
ssd_top-1500mhz,bench_throughput_per_kcycle,1000
ssd_top-1500mhz,cell_area_um2,6405.8
ssd_top-1500mhz,core_area_um2,105408
ssd_top-1500mhz,die_area_um2,106827
ssd_top-1500mhz,excepted_endpoints,3420
ssd_top-1500mhz,exceptions,25
ssd_top-1500mhz,hold_slack_ns,0.010042
ssd_top-1500mhz,max_delays_ns,0.666
ssd_top-1500mhz,period_ns,0.666
ssd_top-1500mhz,power_mw,553.712
ssd_top-1500mhz,setup_slack_ns,0.003109
ssd_top-1500mhz,synth_cells,28276
ssd_top-1500mhz,timed_endpoints,55645
ssd_top-1500mhz,wire_length_um,376432
ssd_top-1500mhz-eco2,bench_latency_cycles,16
ssd_top-1500mhz-eco2,bench_throughput_per_kcycle,1000
ssd_top-1500mhz-eco2,cell_area_um2,6405.99
ssd_top-1500mhz-eco2,core_area_um2,105408
ssd_top-1500mhz-eco2,die_area_um2,106827
ssd_top-1500mhz-eco2,excepted_endpoints,3420
ssd_top-1500mhz-eco2,exceptions,25
ssd_top-1500mhz-eco2,hold_slack_ns,0.010042
ssd_top-1500mhz-eco2,max_delays_ns,0.666
ssd_top-1500mhz-eco2,period_ns,0.666
ssd_top-1500mhz-eco2,power_mw,553.712
ssd_top-1500mhz-eco2,setup_slack_ns,0.003109
ssd_top-1500mhz-eco2,synth_cells,28514
ssd_top-1500mhz-eco2,timed_endpoints,55645
ssd_top-1500mhz-eco2,wire_length_um,376462
ssd_top-1500mhz-eco3,bench_latency_cycles,16
ssd_top-1500mhz-eco3,bench_throughput_per_kcycle,1000
ssd_top-1500mhz-eco3,cell_area_um2,6406.61
ssd_top-1500mhz-eco3,core_area_um2,105408
ssd_top-1500mhz-eco3,die_area_um2,106827
ssd_top-1500mhz-eco3,excepted_endpoints,3420
ssd_top-1500mhz-eco3,exceptions,25
ssd_top-1500mhz-eco3,hold_slack_ns,0.010042
ssd_top-1500mhz-eco3,max_delays_ns,0.666
ssd_top-1500mhz-eco3,period_ns,0.666
ssd_top-1500mhz-eco3,power_mw,553.715
ssd_top-1500mhz-eco3,setup_slack_ns,0.002998
ssd_top-1500mhz-eco3,synth_cells,28640
ssd_top-1500mhz-eco3,timed_endpoints,55647
ssd_top-1500mhz-eco3,wire_length_um,376476
ssd_top-eco1,bench_latency_cycles,16
ssd_top-eco1,bench_throughput_per_kcycle,1000
ssd_top-eco1,cell_area_um2,6385.49
ssd_top-eco1,core_area_um2,105408
ssd_top-eco1,die_area_um2,106827
ssd_top-eco1,excepted_endpoints,3420
ssd_top-eco1,exceptions,25
ssd_top-eco1,hold_slack_ns,0.011086
ssd_top-eco1,max_delays_ns,0.714
ssd_top-eco1,period_ns,0.714
ssd_top-eco1,power_mw,535.837
ssd_top-eco1,setup_slack_ns,0.023722
ssd_top-eco1,synth_cells,28256
ssd_top-eco1,timed_endpoints,55645
ssd_top-eco1,wire_length_um,392539
ssd_top-revb,bench_latency_cycles,16
ssd_top-revb,bench_throughput_per_kcycle,1000
ssd_top-revb,cell_area_um2,6663.03
ssd_top-revb,core_area_um2,105408
ssd_top-revb,die_area_um2,106827
ssd_top-revb,excepted_endpoints,3420
ssd_top-revb,exceptions,25
ssd_top-revb,hold_slack_ns,0.010679
ssd_top-revb,max_delays_ns,0.714
ssd_top-revb,period_ns,0.714
ssd_top-revb,power_mw,537.482
ssd_top-revb,setup_slack_ns,0.011385
ssd_top-revb,synth_cells,28348
ssd_top-revb,timed_endpoints,55645
ssd_top-revb,wire_length_um,373541
ssd_top-revb-eco2,bench_latency_cycles,16
ssd_top-revb-eco2,bench_throughput_per_kcycle,1000
ssd_top-revb-eco2,cell_area_um2,6663.03
ssd_top-revb-eco2,core_area_um2,105408
ssd_top-revb-eco2,die_area_um2,106827
ssd_top-revb-eco2,excepted_endpoints,3420
ssd_top-revb-eco2,exceptions,25
ssd_top-revb-eco2,hold_slack_ns,0.010036
ssd_top-revb-eco2,max_delays_ns,0.714
ssd_top-revb-eco2,period_ns,0.714
ssd_top-revb-eco2,power_mw,537.483
ssd_top-revb-eco2,setup_slack_ns,0.011379
ssd_top-revb-eco2,synth_cells,28414
ssd_top-revb-eco2,timed_endpoints,55645
ssd_top-revb-eco2,wire_length_um,373767
ssd_top-revb-eco3,bench_latency_cycles,16
ssd_top-revb-eco3,bench_throughput_per_kcycle,1000
ssd_top-revb-eco3,cell_area_um2,6663.03
ssd_top-revb-eco3,core_area_um2,105408
ssd_top-revb-eco3,die_area_um2,106827
ssd_top-revb-eco3,excepted_endpoints,3420
ssd_top-revb-eco3,exceptions,25
ssd_top-revb-eco3,hold_slack_ns,0.010038
ssd_top-revb-eco3,max_delays_ns,0.714
ssd_top-revb-eco3,period_ns,0.714
ssd_top-revb-eco3,power_mw,537.488
ssd_top-revb-eco3,setup_slack_ns,0.011405
ssd_top-revb-eco3,synth_cells,28373
ssd_top-revb-eco3,timed_endpoints,55647
ssd_top-revb-eco3,wire_length_um,373927
