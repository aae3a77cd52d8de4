# Top setup

set design iowc
set out_dir $::env(OUT_DIR)
set sdc_file flow/iowc/implementation.sdc

# Give the ECO the sign-off constraints of the other modes, whose hold it repairs too
set mode_sdc_files {
  shift constraints/iowc/shift.sdc
  capture constraints/iowc/capture.sdc
  mbist constraints/iowc/mbist.sdc
}

set max_routing_layer M7

# Find the bank's views
set bank_dir [file join [file dirname $out_dir] iowc_bank abstract]
set bank_lef $bank_dir/iowc_bank.lef
set bank_libs [dict create slow $bank_dir/iowc_bank_slow.lib fast $bank_dir/iowc_bank_fast.lib]
set block_libs $bank_libs

# Size the die: two bank columns beside the spine, with narrow channels at the west, east and south edges
# The west and east channels hold no rows, so port buffers and repair stay in the spine.
# Bank origins sit on the 8.64 um grid, so that the banks' rows, pin tracks and bands line up with the top's.
# The bank's size comes from its abstract.
set stream [open $bank_lef]
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $stream] -> bank_width bank_height
close $stream
set edge_channel 5.184
set south_channel 8.64
set spine_west [expr {$edge_channel + $bank_width}]

# Widen the spine from its least width for the crossbar wiring, so that the east column starts on the 8.64 um grid
set spine_least_width 91.584
set spine_east [snap_up [expr {$spine_west + $spine_least_width}] 8.64]
set spine_width [expr {$spine_east - $spine_west}]
set die_width [expr {2 * $edge_channel + 2 * $bank_width + $spine_width}]
set die_height [expr {$south_channel + 2 * $bank_height + $row_margin}]
set memory_halo 2.16

# Match the bank's M6 bands, the middle third of every 17.28 um of its height
set band_period 17.28
set band_low 5.76
set band_high 11.52

# Give the M6 bands more of their tracks in global routing than other layers
# The port wires cross the banks on M6 in straight runs with no via inside a band, so they need less room for detailed routing.
set route_layer_adjustments {M6 0.10}

# Repair setup at global route to 40 ps
# R54 lost 36 ps from global route to its extracted wires on the core reset's spread into the request
# crossbar's queue pointers (+22.2 to -14.0 ps), where 20 ps of margin had served the bank.
set route_setup_margin 40


# Delay the banks' clock pins to the top's register arrival, about 46 ps a stage at SS with its wire
set bank_clock_delay_cell BUFx4_ASAP7_75t_L
set bank_clock_driver BUFx12_ASAP7_75t_L
set bank_clock_stage_delay 46.0

# Drive each west and east output's wire across its bank column
set edge_output_buffer BUFx12f_ASAP7_75t_L

# Spread the spine's cells to half the free rows
# At 0.62, tree and hold repair packed the register rows in the spine's middle to 90-100% in 4.32 um bins
# (42 bins over 90% on R45), and detailed routing stalled there near 500 violations on M2 to M4.
set place_density 0.50

# Let legalization move the buffers that repair puts over a bank to the spine or a channel
set legal_displacement {120 40}

# Stitch 32 chains; the clock multiplexers' outputs are the roots of the core and fabric trees
set scan_chains 32
set scan_sub_row_height 2.16
set lockup_cell DLLx1_ASAP7_75t_L
set scan_gate_cell AND2x2_ASAP7_75t_L
set core_clock_net_name core_clock
set fabric_clock_net_name ahb_clock

# Size the power mesh under the bumps
set bump_pitch 50.0
set pad_size 16.0
set mesh_pitch [expr {$bump_pitch / 8}]
set mesh_width 1.6
set mesh_pair_offset [expr {$mesh_pitch / 4}]
set m7_width 0.544
set m7_pitch 10.8

# Order the pins by side and function
set west_pins {
  {req0_valid} {req0_first} {req0_last} {req0_op} {req0_asize} {req0_tag} {req0_addr} {req0_be} {req0_data} {req0_ready}
  {cpl0_valid} {cpl0_ready} {cpl0_first} {cpl0_last} {cpl0_tag} {cpl0_data}
  {req1_valid} {req1_first} {req1_last} {req1_op} {req1_asize} {req1_tag} {req1_addr} {req1_be} {req1_data} {req1_ready}
  {cpl1_valid} {cpl1_ready} {cpl1_first} {cpl1_last} {cpl1_tag} {cpl1_data}
}
set east_pins {
  {fab_link_up}
  {fab_tx_valid} {fab_tx_type} {fab_tx_first} {fab_tx_last} {fab_tx_dirty} {fab_tx_addr} {fab_tx_data}
  {fab_tx_req_credit} {fab_tx_rsp_credit}
  {fab_rx_valid} {fab_rx_type} {fab_rx_first} {fab_rx_last} {fab_rx_addr} {fab_rx_data}
  {fab_rx_hdr_credit} {fab_rx_data_credit}
}
set south_pins {
  {scan_in} {scan_en} {test_mode} {scan_clk}
  {ahb_hresetn} {ahb_hsel} {ahb_htrans} {ahb_hwrite} {ahb_hsize} {ahb_haddr} {ahb_hwdata} {ahb_hready}
  {ahb_hrdata} {ahb_hreadyout} {ahb_hresp} {fclk}
  {clk} {rst_n}
  {tck} {tap_trst_n} {tap_tms} {tap_tdi} {tap_tdo}
  {scan_out}
}
