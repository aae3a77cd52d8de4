# Flow settings

# Locate the kit
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set lib_dir $platform_dir/lib/NLDM

# Choose the threshold flavours; the first gives the flops, ties and clock buffers
set vt_tags {L R SL}
set vt_names {L LVT R RVT SL SLVT}

set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# List the Liberty of each corner
set corner_tags {slow SS typical TT fast FF}
foreach {corner code} $corner_tags {
  set cell_libs($corner) {}
  foreach tag $vt_tags {
    set vt [dict get $vt_names $tag]
    foreach family {AO OA SIMPLE} {
      lappend cell_libs($corner) $lib_dir/asap7sc7p5t_${family}_${vt}_${code}_nldm_211120.lib.gz
    }
    lappend cell_libs($corner) $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    lappend cell_libs($corner) $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Use the memories' one typical view at every corner
set memory_masters {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}
set memory_lefs {}
set memory_libs {}
foreach master $memory_masters {
  lappend memory_lefs $platform_dir/lef/$master.lef
  lappend memory_libs $lib_dir/$master.lib
}

# Keep cells out of synthesis and repair
# DFFHQx4 and DFFLQx4 have no scan twin, so flops map to the DFFHQN and DFFLQN families.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set dont_use_cells $::env(DONT_USE_CELLS)
}

# Set up synthesis
set core_period_ps 1250
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set abc_script [expr {[info exists ::env(ABC_AREA)] && $::env(ABC_AREA) ? "abc_area.script" : "abc_speed.script"}]
set abc_script $::env(FLOW_HOME)/scripts/$abc_script
set fast_adders $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Set up the floorplan
set site asap7sc7p5t
set row_height 0.270
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_row_halo 2.16
# Rows keep clear of the north and south die edges, where a rail would lose its vias to the straps
set row_margin 0.54

# Set up placement
set place_density 0.62
set pin_layers {M4 M6}

# Set up the clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_gate_sinks 16
set clock_gate_cell ICGx4_ASAP7_75t_R
# Keep register clock pins within this slew at SS on placement estimates when sizing leaf buffers and gates
set clock_sink_slew 55.0
set clock_balance_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L
  BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_balance_gates {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx2_ASAP7_75t_L
  ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}

# Set up routing
set min_routing_layer M2
set min_clock_layer M4
set route_adjustment 0.25
set route_layer_adjustments {}
set route_congestion_iterations 50
set route_hold_repair 1
set route_setup_margin 20

# Set up the ECO on the routed database
# Setup repair swaps and sizes cells only. On R44's 9 failing endpoints it swapped two threshold
# flavours in under a minute (-21.8 to +7.3 ps), where on R33's thousands it made no pass in 12.
# A block's hold reads 4 to 6 ps worse in flat timing than alone, hence the 6 ps hold margin. At
# 10 ps R44 took 1,234 hold buffers where sign-off found 2 endpoints that miss.
set eco_setup_repair 1
set eco_setup_share 20
set eco_hold_margin 6

# The placer fills each gap with cells of its neighbours' threshold flavour, so every flavour needs its own
set fill_cells {}
foreach tag $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}

# Give the platform's pin tracks as origin and pitch across each layer's direction
set pin_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
