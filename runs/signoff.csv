name,figure,value
iowc_bank,bench_bank_beats_per_cycle,1
iowc_bank,cell_area_um2,12801.6
iowc_bank,core_area_um2,35598.5
iowc_bank,die_area_um2,35801.9
iowc_bank,excepted_endpoints,0
iowc_bank,exceptions,8
iowc_bank,hold_slack_ns,-0.00422
iowc_bank,period_ns,1.25
iowc_bank,power_mw,56.9621
iowc_bank,setup_slack_ns,-0.213379
iowc_bank,synth_cells,75501
iowc_bank,timed_endpoints,130840
iowc_bank,wire_length_um,648791
