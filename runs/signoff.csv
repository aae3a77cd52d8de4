name,figure,value
iowc_bank,bench_bank_beats_per_cycle,1
iowc_bank,cell_area_um2,12783
iowc_bank,core_area_um2,38864.4
iowc_bank,die_area_um2,39086.5
iowc_bank,excepted_endpoints,0
iowc_bank,exceptions,8
iowc_bank,hold_slack_ns,0.001285
iowc_bank,period_ns,1.25
iowc_bank,power_mw,56.9869
iowc_bank,setup_slack_ns,0.008208
iowc_bank,synth_cells,77692
iowc_bank,timed_endpoints,129380
iowc_bank,wire_length_um,679898
