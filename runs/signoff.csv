name,figure,value
iowc_bank,bench_bank_beats_per_cycle,1
iowc_bank,cell_area_um2,12761.7
iowc_bank,core_area_um2,38864.4
iowc_bank,die_area_um2,39086.5
iowc_bank,excepted_endpoints,0
iowc_bank,exceptions,8
iowc_bank,hold_slack_ns,0.003532
iowc_bank,period_ns,1.25
iowc_bank,power_mw,56.9754
iowc_bank,setup_slack_ns,0.009652
iowc_bank,synth_cells,78078
iowc_bank,timed_endpoints,129380
iowc_bank,wire_length_um,688338
