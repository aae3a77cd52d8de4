# Timing ECO on the routed database

source flow/common/settings.tcl
source flow/common/procs.tcl
source flow/$::env(LEVEL)/setup.tcl

set ::clock_tree_built 1
open_stage routed $block_libs
set_propagated_clock [all_clocks]
free_scan_enable
apply_dont_use

# Route globally again, so that the router follows the repair
# Without its own routes, the router's callbacks crash on the first cell that repair changes.
file mkdir $out_dir/eco
set_routing_resources
global_route -guide_file $out_dir/eco/route.guide -congestion_iterations $route_congestion_iterations -allow_congestion -resistance_aware

# Extract the routed wires
# Nets that repair changes are estimated from their placement until they are routed again.
estimate_parasitics -placement
extract_routed $out_dir/eco/routed.spef
report_stage eco_start

# Lock every placed cell, so that legalization moves only new and resized ones
set locked {}
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Find the nets over the slew limit on the extracted wires
# repair_design stops in the ECO with RSZ-0074, and R51 left 136 pins over 250 ps at SS, on nets whose driver
# a size up carries.
proc violating_pins {check} {
  set pins {}
  sta::redirect_string_begin
  report_check_types $check -violators
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

proc stronger_master {master} {
  global dont_use_cells
  if {![regexp {^(.+)x([0-9]+)f?(_ASAP7_75t_[A-Z]+)$} [$master getName] -> function drive flavour]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      if {![regexp {^(.+)x([0-9]+)f?(_ASAP7_75t_[A-Z]+)$} $name -> other_function other_drive other_flavour]} continue
      if {$other_function ne $function || $other_flavour ne $flavour || $other_drive <= $drive} continue
      set excluded 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
          set excluded 1
        }
      }
      if {$excluded} continue
      if {$best eq "" || $other_drive < $best_drive} {
        set best $candidate
        set best_drive $other_drive
      }
    }
  }
  return $best
}

set drivers [dict create]
foreach name [violating_pins -max_slew] {
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    dict set drivers [[$driver getInst] getName] [$driver getInst]
  }
}

# Let the router follow every change from here on
global_route -start_incremental

# Repair setup by sizing and threshold swaps where the level asks for it, then hold, on the extracted wires
# Moves that change a net build their trees from the global routes and stopped on a net whose route missed a pin
# (RSZ-0074). repair_design stopped there too on R44, so slew is repaired by sizing below. Setup is repaired
# to a margin, since the routes that the ECO lays again read slower than the estimates that repair sees
# (R50: +0.4 ps estimated, -7.5 ps once routed).
set setup_margin 10
if {$eco_setup_repair} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffering -skip_buffer_removal -skip_gate_cloning -repair_tns $eco_setup_share
}
repair_timing -hold -hold_margin $eco_hold_margin

# Buffer each endpoint that hold repair leaves short, at its own pin
# On R48 hold repair stopped at -3.8 ps on a scan input fed straight from its neighbour's output (RSZ-0064),
# where setup had 1.1 ns to spare.
set hold_buffer_cell BUFx2_ASAP7_75t_R
set hold_buffers 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $hold_buffer_cell -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
  incr hold_buffers
}
puts "eco: $hold_buffers hold buffers at endpoints that repair left"

# Size up each slow net's driver to the next drive strength of its own function and flavour
# This follows the timing repairs, which stop on parasitics that these edits leave unknown (EST-0104).
set resized 0
foreach inst [dict values $drivers] {
  if {[[$inst getMaster] isBlock]} continue
  set master [stronger_master [$inst getMaster]]
  if {$master ne ""} {
    $inst swapMaster $master
    incr resized
  }
}
puts "eco: $resized drivers of [dict size $drivers] nets over the slew limit sized up"

# Free the resized cells, which repair leaves locked
# An AND4x1 sized up to AND4x2 stayed in place over its neighbour on R48 (DPL-0005).
foreach inst $locked {
  if {[[$inst getMaster] getName] ne [lindex [dict get $before [$inst getName]] 0]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/reports/eco_congestion.rpt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
report_stage eco_placed

# Take the wires off every signal net, and route them all again on the updated global routes
# With the old wires kept, detailed routing of the bank's hold buffers had 2.8 million violations at
# 90% of its first pass and 38 GB.
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
set torn 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr torn
  }
}
puts "eco: $changed cells new, resized or moved, wires taken off $torn nets"

detailed_route -output_drc $out_dir/reports/eco_drc.rpt -save_guide_updates -verbose 1
check_antennas -report_file $out_dir/reports/eco_antennas.rpt

write_db $out_dir/eco.odb
extract_routed $out_dir/eco/eco.spef
report_stage eco
