# Bank setup

set design iowc_bank
set out_dir $::env(OUT_DIR)
set sdc_file constraints/iowc_bank/func.sdc

# Give the ECO the sign-off constraints of the other modes, whose hold it repairs too
set mode_sdc_files {
  shift constraints/iowc_bank/shift.sdc
  capture constraints/iowc_bank/capture.sdc
  mbist constraints/iowc_bank/mbist.sdc
}

set max_routing_layer M6
set block_libs {}

# Size the outline on the 1.728 by 8.64 um grid, so that rows, the M4 and M6 pin tracks and the bands of the mirrored copy line up
set bank_width 200.448
set bank_height 190.08

# Size the data columns and the merge channel between their pin edges
set column_width 16.720
set channel_width 20.736
set macro_gap 2.16

# Cut the scan flops into eight chains, serpentine over sub-rows of eight cell rows
set scan_chains 8
set scan_sub_row_height 2.16

# Leave M6 bands to the top: the middle third of every 17.28 um
set band_period 17.28
set band_low 5.76
set band_high 11.52

# Put the M6 supply straps in the bank's own part of each period
set strap_width 0.576
set vdd_strap_center 14.40
set vss_strap_center 20.16

# Order the pins on the east edge from south to north, by function
# Low halves of the data buses serve columns 0 and 2 in the south, high halves columns 1 and 3 in the north.
set pin_order {
  {in_be 0 15} {in_data 0 127} {out_data 0 127}
  {in_valid} {in_first} {in_last} {in_op} {in_port} {in_seq} {in_asize} {in_addr}
  {in_optr0} {in_optr1} {in_credit_cpl0} {in_credit_cpl1} {in_credit_freq} {in_credit_frsp}
  {clk} {rst_n} {cfg_read_unique}
  {in_credit_req} {in_credit_fab} {out_valid} {out_op} {out_port} {out_seq} {out_first} {out_last} {out_dirty} {out_addr}
  {out_own_valid} {out_own_port} {out_own_seq} {out_wd_valid} {out_wd_port} {out_wd_seq}
  {out_done_valid} {out_done_port} {out_done_seq}
  {evt_hit} {evt_miss} {evt_evict} {evt_snoop} {evt_ready}
  {mbist_start} {mbist_sel} {mbist_bit} {mbist_done} {mbist_fail} {mbist_res}
  {test_mode} {scan_en} {scan_in} {scan_out}
  {out_data 128 255} {in_data 128 255} {in_be 16 31}
}

# Leave hold repair to the ECO on the extracted wires (make iowc_bank-eco), not global route
# Hold repair there took an hour on R33 and had not ended after two on R36. With the clock nets routed
# first, global route reads -1.3 ps of hold at FF (R39).
set route_hold_repair 0
