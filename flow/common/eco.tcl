# Timing ECO on the routed database, in every mode

source flow/common/settings.tcl
source flow/common/procs.tcl
source flow/$::env(LEVEL)/setup.tcl

set ::clock_tree_built 1

# Read the libraries of both corners and the routed database
set files {}
foreach corner {slow fast} {
  set libs($corner) [concat $cell_libs($corner) $memory_libs]
  if {[dict exists $block_libs $corner]} {
    lappend libs($corner) {*}[dict get $block_libs $corner]
  }
  lappend files {*}$libs($corner)
}
foreach lib [lsort -unique $files] {
  read_liberty $lib
}
read_db $out_dir/routed.odb

# Make a mode of the flow's constraints and one of each other sign-off mode, with a scene at each corner
# The main mode's scenes keep the corners' names, as the stage reports expect.
set modes [dict create main $sdc_file {*}$mode_sdc_files]
set clock_names {}
dict for {mode file} $modes {
  read_sdc -mode $mode /dev/null
  set stream [open $file]
  foreach {match name} [regexp -all -inline {create_clock\s+-name\s+(\S+)} [read $stream]] {
    lappend clock_names $name
  }
  close $stream
}
dict for {mode file} $modes {
  foreach corner {slow fast} {
    set scene [expr {$mode eq "main" ? $corner : "${mode}_$corner"}]
    define_scene $scene -mode $mode -liberty $libs($corner)
  }
}

# Read each mode's constraints with a scene of that mode current
# The port budgets' clock arrival updates timing, and later commands of the file then went to the mode of the
# current scene. That arrival helper also walks the paths of every scene and looks up each path's clock in the
# mode being read, so every mode first gets a virtual clock of each clock name. A virtual clock reaches no
# register and no constraint names it. Every mode has its own input delays, so the helper's record of ports
# given a reference pin starts empty for each file.
dict for {mode file} $modes {
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  set scene [expr {$mode eq "main" ? "slow" : "${mode}_slow"}]
  sta::set_cmd_scene [sta::find_scene $scene]
  set_mode $mode
  foreach name [lsort -unique $clock_names] {
    create_clock -name $name -period 1000
  }
  read_sdc -mode $mode $file
  set_mode $mode
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
sta::set_cmd_scene [sta::find_scene slow]
set_mode main
set_wire_parasitics
free_scan_enable
apply_dont_use

# Extract the routed wires
# The ECO routes no nets itself. Its routing stage routes the repaired placement from scratch, in a session with
# the main mode alone, because the clock-first global route updates timing for every net and with eight scenes
# took over 30 minutes on the bank.
file mkdir $out_dir/eco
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

# Find the drivers of the nets over a slew limit on the extracted wires, at the slow corner
# repair_design stops in the ECO with RSZ-0074, so slew is repaired by sizing drivers up. The check reads the main
# mode's slow scene alone, since slew is judged at SS, and over all eight scenes one round at the top had not
# ended after 25 minutes.
proc slow_net_drivers {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes [get_scenes slow]
  set report [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $report "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    set iterm [[ord::get_db_block] findITerm [lindex $line 0]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  return $drivers
}

# Find the next drive strength of a cell's own function and flavour
# Scan flip-flops step up within their own family, which repair may not use.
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
        if {[string match $pattern $name] && $function ne "SDFH"} {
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

# Split each clock tree buffer over the fanout limit into two, each driving the loads on its side
# The tree builder left one level-6 buffer of the bank driving 29 leaf buffers against the limit of 24
# (R48 to R53). The copy takes the eastern half of the loads and the same input, so both keep the depth.
set clock_max_fanout 24
set block [ord::get_db_block]
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= $clock_max_fanout} continue
  set loads [lsort -integer -index 1 $loads]
  set east [lrange $loads [expr {[llength $loads] / 2}] end]
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_east]
  set copy_net [odb::dbNet_create $block [$net getName]_east]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach load $east {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $east]}] [expr {$sum_y / [llength $east]}]
  $copy setPlacementStatus PLACED
  incr split
}
puts "eco: $split clock tree buffers over a fanout of $clock_max_fanout split in two"

# Estimate again, then read the extracted wires back
# Repair after an edit in the database stops with EST-0104 until the estimates are rebuilt.
proc reload_parasitics {spef} {
  estimate_parasitics -placement
  foreach scene [get_scenes *] {
    read_spef -corner $scene $spef
  }
}
reload_parasitics $out_dir/eco/routed.spef

# Size up the drivers of slow nets, round by round, against 80% of the limit
# R53 sized each driver once against the limit itself, and 85 pins then read up to 287 ps on the wires that the
# ECO lays again. Against 85% R55 left one pin at 250.07 ps. Sizing goes ahead of timing repair, which then sees
# the larger input pins and faster drivers. The top's port buffers in the channels and their wires across the
# banks are dont_touch, so they stay as placed.
set slew_limit 250
set slew_target [expr {0.80 * $slew_limit}]
set resized 0
for {set round 1} {$round <= 8} {incr round} {
  set drivers [slow_net_drivers $slew_target]
  set step 0
  foreach inst [dict values $drivers] {
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
    set master [stronger_master [$inst getMaster]]
    if {$master ne ""} {
      $inst swapMaster $master
      incr step
    }
  }
  puts "eco: slew round $round, $step drivers of [dict size $drivers] nets over [format %.0f $slew_target] ps sized up"
  incr resized $step
  if {$step == 0} break
}
puts "eco: $resized drivers sized up"
reload_parasitics $out_dir/eco/routed.spef

# Buffer the loads of each net whose driver has no stronger size, beside the driver
# On R53 an OAI21x1 and a BUFx24 at the end of a long wire kept nets over the limit. R55 buffered them at the
# loads' centre, and one such net still read 250.07 ps once routed. R66 put the buffer halfway to the loads' centre,
# and three weak drivers (AO21x2, OAI21x1) still read up to 294.7 ps at the buffer's input over 15 to 30 um of
# rerouted wire, which the estimate had put under the limit. The buffer now stands at most 2 um from its driver
# towards the loads, so that the weak driver sees a short wire and the buffer drives the long one.
set slew_buffer_cell BUFx12f_ASAP7_75t_R
set slew_buffers 0
dict for {name inst} [slow_net_drivers $slew_target] {
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [stronger_master [$inst getMaster]] ne ""} continue
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [[$output getNet] isDoNotTouch]} continue
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      incr sum_x $x
      incr sum_y $y
    }
    if {![llength $loads]} continue
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$output getAvgXY] found driver_x driver_y
    set centre_x [expr {$sum_x / double([llength $loads])}]
    set centre_y [expr {$sum_y / double([llength $loads])}]
    set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
    set share [expr {$distance > 0 ? min(1.0, 2.0 * $dbu / $distance) : 0}]
    set location [list [expr {($driver_x + $share * ($centre_x - $driver_x)) / $dbu}] \
      [expr {($driver_y + $share * ($centre_y - $driver_y)) / $dbu}]]
    insert_buffer -buffer_cell $slew_buffer_cell -load_pins $loads -location $location \
      -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
    incr slew_buffers
  }
}
set left [slow_net_drivers $slew_limit]
puts "eco: $slew_buffers slew buffers inserted, [dict size $left] nets left over $slew_limit ps"
dict for {name inst} $left {
  puts "eco: $name ([[$inst getMaster] getName]) still drives a net over $slew_limit ps"
}
reload_parasitics $out_dir/eco/routed.spef

# Repair setup by sizing and threshold swaps where the level asks for it, then hold, on the extracted wires
# Moves that change a net build their trees from the global routes and stopped on a net whose route missed a pin
# (RSZ-0074). repair_design stopped there too on R44, so slew is repaired by sizing above. Setup and hold are
# repaired to margins, since the routes that the ECO lays again read slower than the estimates that repair sees
# (R50: +0.4 ps estimated, -7.5 ps once routed). On R55, whose slew rounds sized 307 cells, setup went from
# +15.0 to -8.7 ps and hold at FF from +6.0 to -0.5 ps.
set setup_margin 30
set route_hold_loss 5
if {$eco_setup_repair} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffering -skip_buffer_removal -skip_gate_cloning -repair_tns $eco_setup_share
}
repair_timing -hold -hold_margin [expr {$eco_hold_margin + $route_hold_loss}]

# Buffer each endpoint that hold repair leaves short in any mode or corner, at its own pin
# On R48 hold repair stopped at -3.8 ps on a scan input fed straight from its neighbour's output (RSZ-0064),
# where setup had 1.1 ns to spare.
set hold_buffer_cell BUFx2_ASAP7_75t_R
set hold_buffers 0
set buffered {}
foreach path [find_timing_paths -path_delay min -scenes [get_scenes *] -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  set pin_name [get_full_name $pin]
  if {[dict exists $buffered $pin_name]} continue
  dict set buffered $pin_name 1
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isDoNotTouch]} continue
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $hold_buffer_cell -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
  incr hold_buffers
}
puts "eco: $hold_buffers hold buffers at endpoints that repair left"

# Free the resized cells, which repair leaves locked
# An AND4x1 sized up to AND4x2 stayed in place over its neighbour on R48 (DPL-0005).
foreach inst $locked {
  if {[[$inst getMaster] getName] ne [lindex [dict get $before [$inst getName]] 0]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
report_stage eco_placed

# Count the cells that the routing stage must connect anew
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
puts "eco: $changed cells new, resized or moved"

write_db $out_dir/eco_placed.odb
