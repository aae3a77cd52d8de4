# Cell density map

# Read the database that ODB names, e.g. ODB=build/iowc/repaired.odb openroad -no_init -exit flow/cell_density.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin 4.32

# Sum cell area per bin, taps and fill left out
array set area {}
array set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAP* $name] || [string match FILL* $name] || [string match DECAP* $name]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set key "[expr {int($x / $bin)}],[expr {int($y / $bin)}]"
  if {![info exists area($key)]} {
    set area($key) 0.0
    set kinds($key) {}
  }
  set area($key) [expr {$area($key) + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  dict incr kinds($key) [string range $name 0 5]
}

# Print the fullest bins with their commonest cells
set rows {}
foreach key [array names area] {
  lappend rows [list $key [expr {$area($key) / ($bin * $bin)}]]
}
set rows [lsort -real -decreasing -index 1 $rows]
foreach row [lrange $rows 0 19] {
  lassign $row key fill
  lassign [split $key ,] column line
  set common [lrange [lsort -stride 2 -integer -decreasing -index 1 $kinds($key)] 0 7]
  puts [format "bin %6.1f %6.1f util %.2f  %s" [expr {$column * $bin}] [expr {$line * $bin}] $fill $common]
}

# Count the bins over 80% and 90%
set over_90 0
set over_80 0
foreach row $rows {
  if {[lindex $row 1] > 0.9} { incr over_90 }
  if {[lindex $row 1] > 0.8} { incr over_80 }
}
puts "bins over 0.9: $over_90, over 0.8: $over_80 of [llength $rows]"
