name,figure,value
guttera_mrg,bench_burst_beats,14
guttera_mrg,bench_burst_from_ns,4616.46
guttera_mrg,bench_burst_to_ns,4628.72
guttera_mrg,bench_cycles,4985
guttera_mrg,bench_list_beats,14
guttera_mrg,bench_loop_cycles,21
guttera_mrg,cell_area_um2,8861.18
guttera_mrg,core_area_um2,24716
guttera_mrg,die_area_um2,25404.2
guttera_mrg,excepted_endpoints,660
guttera_mrg,exceptions,14
guttera_mrg,hold_slack_ns,0.006807
guttera_mrg,loop_overhead_cycles,7
guttera_mrg,max_delays_ns,10.943
guttera_mrg,period_ns,0.943
guttera_mrg,power_mw,48.6128
guttera_mrg,setup_slack_ns,0.08447
guttera_mrg,synth_cells,54021
guttera_mrg,timed_endpoints,46647
guttera_mrg,wire_length_um,573846
guttera_mrg_1g15,bench_burst_beats,14
guttera_mrg_1g15,bench_burst_from_ns,4270.4
guttera_mrg_1g15,bench_burst_to_ns,4281.7
guttera_mrg_1g15,bench_cycles,4999
guttera_mrg_1g15,bench_list_beats,14
guttera_mrg_1g15,bench_loop_cycles,21
guttera_mrg_1g15,cell_area_um2,8861.18
guttera_mrg_1g15,core_area_um2,24716
guttera_mrg_1g15,die_area_um2,25404.2
guttera_mrg_1g15,excepted_endpoints,660
guttera_mrg_1g15,exceptions,14
guttera_mrg_1g15,hold_slack_ns,0.006807
guttera_mrg_1g15,loop_overhead_cycles,7
guttera_mrg_1g15,max_delays_ns,10.87
guttera_mrg_1g15,period_ns,0.87
guttera_mrg_1g15,power_mw,52.6663
guttera_mrg_1g15,setup_slack_ns,0.01147
guttera_mrg_1g15,synth_cells,54021
guttera_mrg_1g15,timed_endpoints,46647
guttera_mrg_1g15,wire_length_um,573846
guttera_mrg_1g15_crossing,bench_burst_beats,14
guttera_mrg_1g15_crossing,bench_burst_from_ns,4270.4
guttera_mrg_1g15_crossing,bench_burst_to_ns,4281.7
guttera_mrg_1g15_crossing,bench_cycles,4999
guttera_mrg_1g15_crossing,bench_list_beats,14
guttera_mrg_1g15_crossing,bench_loop_cycles,21
guttera_mrg_1g15_crossing,cell_area_um2,8868.58
guttera_mrg_1g15_crossing,core_area_um2,24716
guttera_mrg_1g15_crossing,die_area_um2,25404.2
guttera_mrg_1g15_crossing,excepted_endpoints,674
guttera_mrg_1g15_crossing,exceptions,14
guttera_mrg_1g15_crossing,hold_slack_ns,0.007314
guttera_mrg_1g15_crossing,loop_overhead_cycles,7
guttera_mrg_1g15_crossing,max_delays_ns,10.87
guttera_mrg_1g15_crossing,period_ns,0.87
guttera_mrg_1g15_crossing,power_mw,52.6788
guttera_mrg_1g15_crossing,setup_slack_ns,0.011714
guttera_mrg_1g15_crossing,synth_cells,54814
guttera_mrg_1g15_crossing,timed_endpoints,46680
guttera_mrg_1g15_crossing,wire_length_um,574498
guttera_mrg_crossing,bench_burst_beats,14
guttera_mrg_crossing,bench_burst_from_ns,4616.46
guttera_mrg_crossing,bench_burst_to_ns,4628.72
guttera_mrg_crossing,bench_cycles,4985
guttera_mrg_crossing,bench_list_beats,14
guttera_mrg_crossing,bench_loop_cycles,21
guttera_mrg_crossing,cell_area_um2,8868.58
guttera_mrg_crossing,core_area_um2,24716
guttera_mrg_crossing,die_area_um2,25404.2
guttera_mrg_crossing,excepted_endpoints,674
guttera_mrg_crossing,exceptions,14
guttera_mrg_crossing,hold_slack_ns,0.007314
guttera_mrg_crossing,loop_overhead_cycles,7
guttera_mrg_crossing,max_delays_ns,10.943
guttera_mrg_crossing,period_ns,0.943
guttera_mrg_crossing,power_mw,48.6248
guttera_mrg_crossing,setup_slack_ns,0.084714
guttera_mrg_crossing,synth_cells,54814
guttera_mrg_crossing,timed_endpoints,46680
guttera_mrg_crossing,wire_length_um,574498
