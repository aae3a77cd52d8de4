# Threshold swaps on the routed ECO

source flow/common/settings.tcl
source flow/common/procs.tcl
source flow/$::env(LEVEL)/setup.tcl

set ::clock_tree_built 1
open_stage eco $block_libs
set_propagated_clock [all_clocks]
free_scan_enable

# Read the wires that the ECO's routing stage extracted
# A cell of another threshold flavour has the same footprint and pins, so a swap leaves every wire as routed.
foreach scene [get_scenes *] {
  read_spef -corner $scene $out_dir/eco/eco.spef
}
report_stage eco_swap_start

# Find the next faster flavour of a cell, or none
proc faster_master {master} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavour]} {
    return NULL
  }
  set next [dict get {R L L SL} $flavour]
  return [[ord::get_db] findMaster $stem$next]
}

# Find the hold slack of a cell's worst pin in any scene
proc cell_hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swap the slowest cells of each path under the target to a faster flavour, round by round
# The routing stage after the ECO loses 30 to 40 ps of the estimates that repair sees (R57, R61). A swap needs no
# new wire, so the last few paths are mended here on the extracted wires. Each round swaps the cells of largest
# delay on a path until their expected gain, a sixth of their delay, covers the path's shortfall. A cell with
# little hold slack in either corner is left alone, since its faster flavour would take hold slack from its
# short paths.
set setup_target 10.0
set hold_guard 25.0
set expected_gain [expr {1.0 / 6}]
set swapped 0
for {set round 1} {$round <= 6} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_target]
  if {![llength $paths]} break

  # Read every path before the first swap, which makes the found paths stale
  set shortfalls {}
  foreach path $paths {
    set stages {}
    set previous ""
    foreach point [lrange [get_property $path points] 1 end] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [$iterm isOutputSignal]} {
        lappend stages [list [[$iterm getInst] getName] [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
    lappend shortfalls [list [expr {$setup_target - [get_property $path slack]}] $stages]
  }

  set step 0
  set visited {}
  set block [ord::get_db_block]
  foreach entry $shortfalls {
    lassign $entry shortfall stages
    foreach stage [lsort -real -decreasing -index 1 $stages] {
      if {$shortfall <= 0} break
      lassign $stage name delay
      if {[dict exists $visited $name]} {
        if {[dict get $visited $name]} {
          set shortfall [expr {$shortfall - $expected_gain * $delay}]
        }
        continue
      }
      set inst [$block findInst $name]
      set master [faster_master [$inst getMaster]]
      if {$master eq "NULL" || [cell_hold_slack $inst] < $hold_guard} {
        dict set visited $name 0
        continue
      }
      $inst swapMaster $master
      dict set visited $name 1
      set shortfall [expr {$shortfall - $expected_gain * $delay}]
      incr step
    }
  }
  puts "eco: swap round $round, $step cells on [llength $paths] paths under [format %.0f $setup_target] ps"
  incr swapped $step
  if {$step == 0} break
}
puts "eco: $swapped cells swapped to a faster flavour"

write_db $out_dir/eco_swap.odb
report_stage eco_swap
