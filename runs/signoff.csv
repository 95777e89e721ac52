name,figure,value
hwb_bank,bench_drain_latency_cycles,7
hwb_bank,bench_in_cycles_per_unit,256
hwb_bank,bench_out_cycles_per_unit,256
hwb_bank,cell_area_um2,1289.29
hwb_bank,core_area_um2,23565.2
hwb_bank,die_area_um2,23565.2
hwb_bank,excepted_endpoints,0
hwb_bank,exceptions,2
hwb_bank,hold_slack_ns,0.000577
hwb_bank,period_ns,1.111
hwb_bank,power_mw,77.7264
hwb_bank,setup_slack_ns,0.093274
hwb_bank,synth_cells,6668
hwb_bank,timed_endpoints,7560
hwb_bank,wire_length_um,251770
