# Bank floorplan

source flow/common/settings.tcl
source flow/common/procs.tcl
source flow/iowc_bank/setup.tcl
source flow/common/scan.tcl

# Load the netlist
read_lefs
read_libraries
read_verilog $out_dir/synth/$design.v
link_design $design
read_sdc $sdc_file

# Swap the flops for scan flops before the floorplan is sized and the cells are placed
replace_scan_flops scan_en

# Set the outline
initialize_floorplan -site $site -die_area [list 0 0 $bank_width $bank_height] -core_area [list 0 $row_margin $bank_width [expr {$bank_height - $row_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the memories
set data_macros [instances_of fakeram_256x128]
set tag_macros [instances_of fakeram7_64x256]
if {[llength $data_macros] != 4 || [llength $tag_macros] != 1} {
  error "expected four data memories and one tag memory, found $data_macros $tag_macros"
}

# Put each data column's memories against the south and north edges, with a channel between them
# The memories block M1 to M4, so the merge channel's wires to the tag pipeline and the pins would
# otherwise cross the east column on M6 alone, whose bands are the top's. Global routing overflowed
# by 12,300 there with the memories stacked in the middle (runs/bank_routing).
# Memory origins sit on the 2.16 um grid, a common multiple of the rows and the M4 pin tracks.
set memory_height [expr {[[[$block findInst [lindex $data_macros 0]] getMaster] getHeight] / double($dbu)}]
set south_y [snap_up $row_margin 2.16]
set north_y [snap_down [expr {$bank_height - $row_margin - $memory_height}] 2.16]

# Place the data columns face to face
# Columns 0 and 1 stand flush with the west edge, mirrored so that their pins face east; columns 2 and 3 face west.
# The pairs 0 and 2, and 1 and 3, share one half of every beat, so each pair faces the other across the channel.
set east_column_x [snap_up [expr {$column_width + $channel_width}] 1.728]
foreach name $data_macros {
  regexp {u_data(\d)} $name -> column
  set y [expr {$column % 2 ? $north_y : $south_y}]
  if {$column < 2} {
    place_macro -macro_name $name -location [list 0 $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $east_column_x $y] -orientation R0
  }
}

# Place the tag memory between the channel and the pins against the south edge, so that the middle
# channel stays open to the pins, mirrored so that its pins face the port edge
set tag [lindex $tag_macros 0]
set tag_x [snap_up [expr {$east_column_x + $column_width + $macro_gap}] 1.728]
set tag_y $south_y
place_macro -macro_name $tag -location [list $tag_x $tag_y] -orientation MY

# Keep M6 bands free for the top
set m6 [[ord::get_db_tech] findLayer M6]
set bands [expr {int($bank_height / $band_period)}]
for {set band 0} {$band < $bands} {incr band} {
  set low [expr {$band * $band_period + $band_low}]
  set high [expr {$band * $band_period + $band_high}]
  odb::dbObstruction_create $block $m6 0 [expr {round($low * $dbu)}] [expr {round($bank_width * $dbu)}] [expr {round($high * $dbu)}]
}

# Place the pins on the east edge in functional order
# Pins alternate between M4 and M6, and M6 pins stay clear of the bands and the supply straps.
set pins [expand_ports $pin_order]
set placed_count [llength $pins]
if {$placed_count != [llength [$block getBTerms]]} {
  error "pin order names $placed_count of [llength [$block getBTerms]] ports"
}
set step [expr {($bank_height - 2.0) / $placed_count}]
set last_track [dict create M4 -2 M6 -2]
set track_origin [dict create M4 0.012 M6 0.016]
set track_pitch [dict create M4 0.048 M6 0.064]
set pin_length [dict create M4 0.240 M6 0.256]
set pin_width [dict create M4 0.024 M6 0.032]
for {set index 0} {$index < $placed_count} {incr index} {
  set target [expr {1.0 + ($index + 0.5) * $step}]
  set offset [expr {fmod($target, $band_period)}]
  set m6_free [expr {($offset < $band_low - 0.3 || $offset > $band_high + 0.3)
                     && abs($offset - fmod($vdd_strap_center, $band_period)) > 0.6
                     && abs($offset - fmod($vss_strap_center, $band_period)) > 0.6}]
  set layer [expr {$index % 2 && $m6_free ? "M6" : "M4"}]
  set track [expr {round(($target - [dict get $track_origin $layer]) / [dict get $track_pitch $layer])}]
  set track [expr {max($track, [dict get $last_track $layer] + 2)}]
  dict set last_track $layer $track
  set y [expr {[dict get $track_origin $layer] + $track * [dict get $track_pitch $layer]}]
  place_pin -pin_name [lindex $pins $index] -layer $layer -location [list $bank_width $y] \
    -pin_size [list [dict get $pin_length $layer] [dict get $pin_width $layer]] -force_to_die_boundary
}

# Insert taps, with rows cut around the memories
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Build the power grid
source flow/iowc_bank/pdn.tcl
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/floorplan.odb
report_design_area
