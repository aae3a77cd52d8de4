# Top floorplan

source flow/common/settings.tcl
source flow/common/procs.tcl
source flow/iowc/setup.tcl
source flow/common/scan.tcl

# Load the netlist with the bank's abstract
read_lefs [list $bank_lef]
read_libraries $bank_libs
read_verilog $out_dir/synth/$design.v
link_design $design
read_sdc $sdc_file

# Hide M6's default via from the global router
# The router halves a layer over a block that obstructs the layer below when the layer's default via is
# longer than 0.8 of its pitch, as VIA67 is on M6, and the bank obstructs all of M5. Once any via is marked
# OR_DEFAULT the router takes only marked vias as defaults. The marks are saved, so a tool that builds
# wires from global routes (repair_antennas) finds no M6 via; run such tools only after detailed routing.
foreach via [[ord::get_db_tech] getVias] {
  if {[$via isDefault] && [[$via getBottomLayer] getName] ne "M6"} {
    odb::dbStringProperty_create $via OR_DEFAULT ""
  }
}

# Swap the flops for scan flops before the floorplan is sized and the cells are placed
# The TAP's flops stay off the chains, so the TAP can run while the chains shift.
set tap_flops [lmap cell [all_registers -clock [get_clocks tck] -cells] {database_name $cell}]
replace_scan_flops scan_en $tap_flops

# Set the outline
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list 0 $row_margin $die_width [expr {$die_height - $row_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# Cut the rows out of the south channel below the banks
# Cells that follow a west or east pin would otherwise gather at the ends of the south channel.
set dbu [$block getDbUnitsPerMicron]
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  set y [lindex [$row getOrigin] 1]
  if {$y < $south_channel * $dbu} {
    set first [expr {int(ceil($spine_west * $dbu / $site_width))}]
    set last [expr {int(floor($spine_east * $dbu / $site_width))}]
  } else {
    set first 0
    set last [expr {int(floor($die_width * $dbu / $site_width))}]
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$first * $site_width}] $y $orient HORIZONTAL [expr {$last - $first}] $site_width
}

# Place the banks beside the spine
# Banks 0 and 1 form the west column, 2 and 3 the east column, mirrored so that every bank's pins face the spine.
set banks [instances_of iowc_bank]
if {[llength $banks] != 4} {
  error "expected four banks, found $banks"
}
foreach name $banks {
  regexp {u_bank(\d)} $name -> index
  set y [expr {$south_channel + ($index % 2) * $bank_height}]
  if {$index < 2} {
    place_macro -macro_name $name -location [list $edge_channel $y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $spine_east $y] -orientation MY
  }
}


# Place the ordering queues on the spine's west side, facing east, each beside the middle of a bank row
# Port 0's queue serves the south half of the west pins and port 1's the north half.
foreach name [instances_of fakeregfile_128x64] {
  regexp {u_ordq(\d)} $name -> port
  set height [expr {[[[$block findInst $name] getMaster] getHeight] / double([$block getDbUnitsPerMicron])}]
  set y [snap_down [expr {$south_channel + ($port + 0.5) * $bank_height - $height / 2}] 2.16]
  place_macro -macro_name $name -location [list [snap_up [expr {$spine_west + $memory_halo}] 1.728] $y] -orientation MY
}

# Stack the fabric receive buffer on the spine's east side, facing west, in the middle of the die
set slices [instances_of fakeregfile_64x64]
set slice_height [expr {[[[$block findInst [lindex $slices 0]] getMaster] getHeight] / double([$block getDbUnitsPerMicron])}]
set slice_width [expr {[[[$block findInst [lindex $slices 0]] getMaster] getWidth] / double([$block getDbUnitsPerMicron])}]
set stack_height [expr {[llength $slices] * $slice_height + ([llength $slices] - 1) * $memory_halo}]
set slice_y [snap_down [expr {$south_channel + $bank_height - $stack_height / 2}] 2.16]
set slice_x [snap_down [expr {$spine_east - $memory_halo - $slice_width}] 1.728]
foreach name $slices {
  place_macro -macro_name $name -location [list $slice_x $slice_y] -orientation R0
  set slice_y [snap_up [expr {$slice_y + $slice_height + $memory_halo}] 2.16]
}

# Place the pins: requests and completions west, fabric east, AHB, TAP, clocks and scan south within the spine
place_band_pins [expand_ports $west_pins] west 2
place_band_pins [expand_ports $east_pins] east 2
place_edge_pins [expand_ports $south_pins] south {M5 M7} [expr {$spine_west + 1.0}] [expr {$spine_east - 1.0}]
set placed [llength [concat [expand_ports $west_pins] [expand_ports $east_pins] [expand_ports $south_pins]]]
if {$placed != [llength [$block getBTerms]]} {
  error "pin lists name $placed of [llength [$block getBTerms]] ports"
}

# Insert taps, with rows cut around the banks and memories
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Keep the placer out of the west and east channels, whose rows hold only the buffers beside the port pins
# They are added after the taps, which the channel rows need too.
foreach {low high} [list 0 $edge_channel [expr {$die_width - $edge_channel}] $die_width] {
  odb::dbBlockage_create $block [expr {round($low * $dbu)}] [expr {round($south_channel * $dbu)}] \
    [expr {round($high * $dbu)}] [[$block getDieArea] yMax]
}

# Build the power grid
source flow/iowc/pdn.tcl
check_power_grid -net VDD
check_power_grid -net VSS

# Keep signal wires out of the strips south and north of the bank columns
# R64's router took 62 port wires through these strips on M2 and M4, about 210 um of thin metal each, whose
# ends read up to 736 ps of slew at SS. One of them gave the top's worst setup path (req0_addr[18], -75.5 ps).
# Port wires must cross a column in its M6 bands.
set strips 0
foreach {low high} [list $edge_channel $spine_west $spine_east [expr {$die_width - $edge_channel}]] {
  foreach {bottom top} [list 0 $south_channel [expr {$south_channel + 2 * $bank_height}] $die_height] {
    if {$top - $bottom < 0.01} continue
    foreach layer {M1 M2 M3 M4 M5 M6} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [expr {round($low * $dbu)}] \
        [expr {round($bottom * $dbu)}] [expr {round($high * $dbu)}] [expr {round($top * $dbu)}]
    }
    incr strips
  }
}
puts "floorplan: $strips strips beside the bank columns blocked on M1 to M6"

write_db $out_dir/floorplan.odb
report_design_area
