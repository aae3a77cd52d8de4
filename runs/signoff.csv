name,figure,value
iowc_bank,bench_bank_beats_per_cycle,1
iowc_bank,cell_area_um2,12443
iowc_bank,core_area_um2,37884.7
iowc_bank,die_area_um2,38101.2
iowc_bank,excepted_endpoints,0
iowc_bank,exceptions,8
iowc_bank,hold_slack_ns,0.008718
iowc_bank,period_ns,1.25
iowc_bank,power_mw,55.413
iowc_bank,setup_slack_ns,0.015857
iowc_bank,synth_cells,75998
iowc_bank,timed_endpoints,125924
iowc_bank,wire_length_um,652662
