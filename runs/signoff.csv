name,figure,value
hwb_bank,bench_drain_latency_cycles,7
hwb_bank,bench_in_cycles_per_unit,256
hwb_bank,bench_out_cycles_per_unit,256
hwb_bank,cell_area_um2,1306.57
hwb_bank,core_area_um2,23616.3
hwb_bank,die_area_um2,23620.8
hwb_bank,excepted_endpoints,0
hwb_bank,exceptions,2
hwb_bank,hold_slack_ns,0.012732
hwb_bank,period_ns,1.111
hwb_bank,power_mw,77.7505
hwb_bank,setup_slack_ns,0.121605
hwb_bank,synth_cells,6668
hwb_bank,timed_endpoints,7560
hwb_bank,wire_length_um,252068
hwb_top,bench_drain_latency_cycles,7
hwb_top,bench_in_cycles_per_unit,256
hwb_top,bench_out_cycles_per_unit,256
hwb_top,cell_area_um2,7902.55
hwb_top,core_area_um2,131536
hwb_top,die_area_um2,131536
hwb_top,excepted_endpoints,556
hwb_top,exceptions,22
hwb_top,hold_slack_ns,0.004818
hwb_top,max_delays_ns,3.333
hwb_top,period_ns,1.111
hwb_top,power_mw,352.546
hwb_top,setup_slack_ns,0.015675
hwb_top,synth_cells,35881
hwb_top,timed_endpoints,38596
hwb_top,wire_length_um,875157
