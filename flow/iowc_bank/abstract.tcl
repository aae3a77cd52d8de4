# Bank abstract

source flow/common/settings.tcl
source flow/common/procs.tcl
source flow/iowc_bank/setup.tcl

set corner $::env(CORNER)
set stage $::env(STAGE)
file mkdir $out_dir/abstract

# Read one corner only
# With several corners loaded, every view gets the slow corner's clock-to-output.
define_corners $corner
foreach lib [concat $cell_libs($corner) $memory_libs] {
  read_liberty $lib
}
read_db $out_dir/$stage.odb
set tree_built [expr {$stage ne "placed"}]
set ::clock_tree_built $tree_built
read_sdc $out_dir/views.sdc
set_wire_parasitics

# Take the routed bank's extracted wires, or estimate them before routing
# Before the tree the clock stays ideal, since the bare clock net's delay would stand in the view as insertion delay.
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {[string match final/* $stage]} {
  read_spef $out_dir/final/$design.spef
} else {
  estimate_parasitics -placement
}

# Write the timing view of this corner
write_timing_model -library_name iowc_bank_$corner -cell_name $design $out_dir/abstract/iowc_bank_$corner.lib
puts "abstract: wrote iowc_bank_$corner.lib"

if {$corner ne "slow"} {
  exit
}

# Write the physical view
# Layers M1 to M5 are the bank's own, and M6 is the bank's outside the bands. Pin layers stay open in a strip along
# the east edge, so that the top reaches the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip 0.5
set stream [open $out_dir/abstract/iowc_bank.lef w]
puts $stream "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $stream "MACRO $design\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $design 0 0 ;"
puts $stream "  SIZE $bank_width BY $bank_height ;\n  SYMMETRY X Y ;"
foreach bterm [$block getBTerms] {
  set use [$bterm getSigType]
  set direction [string map {INOUT INOUT} [$bterm getIoType]]
  puts $stream "  PIN [$bterm getName]\n    DIRECTION $direction ;\n    USE $use ;"
  if {$use in {POWER GROUND}} {
    puts $stream "    SHAPE ABUTMENT ;"
  }
  puts $stream "    PORT"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$use in {POWER GROUND} && $layer ne "M6"} continue
      puts $stream [format "      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;" $layer \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  puts $stream "    END\n  END [$bterm getName]"
}
puts $stream "  OBS"
set inner [expr {$bank_width - $strip}]
foreach layer {M1 M2 M3 M5} {
  puts $stream "    LAYER $layer ;\n      RECT 0 0 $bank_width $bank_height ;"
}
puts $stream "    LAYER M4 ;\n      RECT 0 0 $inner $bank_height ;"
puts $stream "    LAYER M6 ;"
set bands [expr {int($bank_height / $band_period)}]
set bottom 0
for {set band 0} {$band < $bands} {incr band} {
  set low [expr {$band * $band_period + $band_low}]
  puts $stream [format "      RECT 0 %.3f %.3f %.3f ;" $bottom $inner $low]
  set bottom [expr {$band * $band_period + $band_high}]
}
puts $stream [format "      RECT 0 %.3f %.3f %.3f ;" $bottom $inner $bank_height]
puts $stream "  END\nEND $design\n\nEND LIBRARY"
close $stream
puts "abstract: wrote iowc_bank.lef"
