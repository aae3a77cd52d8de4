# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Find the bump array: one rail per bump in a checkerboard, centred on the die
set columns [expr {int($die_width / $bump_pitch)}]
set rows [expr {int($die_height / $bump_pitch)}]
set bump_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# Feed the spine and channel cells from followpins and M5 and M6 straps as in the bank
# The M6 straps keep the banks' phase, so that the top's wires enter the bands between straps.
# M7 straps cross the whole die and drop onto the banks' M6 supply pins. M8 and M9 carry eight pairs of straps
# for every bump pitch, one pair centred under each bump row and column, so that each pad sits over straps of its
# own rail. With two pairs a pitch, R38's grid dropped 9.19% at its workload (TS-20).
set mesh_spacing [expr {2 * $mesh_pair_offset - $mesh_width}]

# Start each mesh layer one pitch in where its first strap would cross the die's edge
# A strap cut by the edge left slivers of M8 that no via reaches.
proc mesh_offset {bump_start} {
  global mesh_pair_offset mesh_pitch mesh_width
  set offset [expr {fmod($bump_start - $mesh_pair_offset, $mesh_pitch)}]
  if {$offset < $mesh_width} {
    set offset [expr {$offset + $mesh_pitch}]
  }
  return $offset
}
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps' offset puts a pair over the row ends of both the west and the east channel.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 5.184 -pitch 17.28 -offset [expr {fmod($south_channel + 14.4, 17.28)}] -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset 2.7 -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [mesh_offset $bump_y0] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [mesh_offset $bump_x0] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop M7 onto the banks' M6 supply pins, with an added strap pair over the middle and the outer end of the pins
# Sign-off's solver draws a block's current at the middle of each supply pin shape, and the bank's pins have a
# second, short shape at their outer end. Fed only by the core's M7 straps, 2.5 to 8.5 um from those points, the
# banks read 10 mV more drop on R54 than the top's cells beside them. A pair at the pin edge took the M7 tracks
# that the port wires turn on there (R56), so each column gets its own grid. A macro grid with its own M7 straps
# takes the core's off the bank, so both grids repeat the core's pattern, with its phase set to clear the added
# pairs by 0.7 um.
set bank_strap_inset 0.3
set bank_strap_spacing 0.5
set bank_strap_pitch [expr {($bank_width - 2 * $bank_strap_inset - 2 * $m7_width - $bank_strap_spacing) / 2}]
set bank_strap_offsets [dict create west $bank_strap_inset east [expr {$bank_strap_inset + $bank_strap_pitch}]]
foreach column {west east} {
  set grid banks_$column
  set names {}
  foreach name [instances_of iowc_bank] {
    regexp {u_bank(\d)} $name -> index
    if {($index < 2) == ($column eq "west")} {
      lappend names $name
    }
  }
  define_pdn_grid -name $grid -macro -instances $names
  add_pdn_stripe -grid $grid -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch \
    -offset 2.7 -starts_with POWER
  add_pdn_stripe -grid $grid -layer M7 -width $m7_width -spacing $bank_strap_spacing -pitch $bank_strap_pitch \
    -offset [dict get $bank_strap_offsets $column] -number_of_straps 2 -starts_with POWER
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $grid -layers {M7 M8}
}

# Connect the memory rails
# Give each memory its own dense straps from M5 to M7, dropped from M8
# A memory is 8.36 um wide and draws about 6 mW. Fed by the core's M5 straps, one or two of a rail
# crossed it, and R38's memories dropped 64 mV, the top's worst.
define_pdn_grid -name memories -macro -cells {fakeregfile_64x64 fakeregfile_128x64} -halo [lrepeat 4 $memory_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid memories -layer M6 -width 0.576 -spacing 2.304 -pitch 5.76 -offset 1.0
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid memories -layers {M7 M8}

pdngen

# Write the supply sources for analysis: points on the M9 straps of each bump's rail under its pad
file mkdir $out_dir/reports
set sources [dict create VDD {} VSS {}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set strap_x [expr {$net eq "VDD" ? $x - $mesh_pair_offset : $x + $mesh_pair_offset}]
    foreach along {-6.0 -2.0 2.0 6.0} {
      dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $along}]]
    }
  }
}
set stream [open $out_dir/reports/bump_sources.toml w]
puts $stream "\[power\]"
foreach net {VDD VSS} {
  puts $stream "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "]\n\]"
}
close $stream
puts "pdn: [expr {$columns * $rows}] bumps, sources in bump_sources.toml"
