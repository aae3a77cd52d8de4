# Shared flow procedures

# Read the technology, cells, memories and any hardened blocks
proc read_lefs {{block_lefs {}}} {
  global tech_lef cell_lefs memory_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $memory_lefs $block_lefs] {
    read_lef $lef
  }
}

# Read the slow and fast corners; block_libs maps a corner to the views of hardened blocks
proc read_libraries {{block_libs {}}} {
  global cell_libs memory_libs
  define_corners slow fast
  foreach corner {slow fast} {
    set libs [concat $cell_libs($corner) $memory_libs]
    if {[dict exists $block_libs $corner]} {
      lappend libs {*}[dict get $block_libs $corner]
    }
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

# Estimate wires from the kit's layer RC; clock nets run on the low-resistance layer
# The platform gives M8 and M9 no resistance, which stops power grid analysis.
proc set_wire_parasitics {} {
  global platform_dir clock_wire_layer
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Open a saved stage with its constraints
proc open_stage {stage {block_libs {}}} {
  global out_dir sdc_file
  read_libraries $block_libs
  read_db $out_dir/$stage.odb
  read_sdc $sdc_file
  set_wire_parasitics
}

# Keep cells that synthesis also left out away from repair
proc apply_dont_use {} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# Write the timing and area summary of a stage at both corners
proc report_stage {stage} {
  global out_dir
  file mkdir $out_dir/reports
  set report $out_dir/reports/$stage.txt
  set stream [open $report w]
  foreach corner {slow fast} {
    puts $stream "corner $corner"
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
      puts $stream [format "  %s wns %.1f ps tns %.1f ps" $check $worst $total]
    }
  }
  close $stream
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout slew cap} -digits 1 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  report_checks -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 1 -format json \
    > $out_dir/reports/${stage}_paths.json
  puts [exec grep -A2 {^corner} $report]
}

# Round a length up to a multiple of the grid
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Round a length down to a multiple of the grid
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# List the instances of a master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Expand {base} or {base low high} into port names in bit order
proc expand_ports {groups} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend bits $base $bit
    } else {
      dict set bits $name {}
    }
  }
  set names {}
  foreach group $groups {
    lassign $group base low high
    if {![dict exists $bits $base]} {
      error "no port $base"
    }
    set indices [lsort -integer [dict get $bits $base]]
    if {![llength $indices]} {
      lappend names $base
      continue
    }
    foreach bit $indices {
      if {$low eq "" || ($bit >= $low && $bit <= $high)} {
        lappend names "$base\[$bit\]"
      }
    }
  }
  return $names
}

# Choose the density for global placement: the setting, or just above the cells' share of the free rows
proc placement_density {setting} {
  set block [ord::get_db_block]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
  }
  set density [expr {max($setting, $cell_area / $row_area + 0.08)}]
  puts [format "placement: cells fill %.1f%% of the rows, target density %.2f" [expr {100 * $cell_area / $row_area}] $density]
  return $density
}

# List the memories' clock pins; hardened partitions stay on the tree
proc memory_clock_pins {} {
  global memory_masters
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $memory_masters} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
          lappend pins $iterm
        }
      }
    }
  }
  return $pins
}

# Tell whether a clock net reaches its port through buffers and inverters alone
proc ungated_clock_net {net} {
  for {set step 0} {$step < 64} {incr step} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Connect a pin to the ungated clock leaf net of the nearest register
proc hang_on_nearest_register {iterm} {
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match DFF* $name] && ![string match SDF* $name]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance && [ungated_clock_net [$clock_pin getNet]]} {
      set best_distance $distance
      set best [$clock_pin getNet]
    }
  }
  $iterm connect $best
  return [$best getName]
}

# Spread pins evenly along one edge between two coordinates, alternating between layers on their tracks
# Pins on one layer stay at least two tracks apart.
proc place_edge_pins {names side layers low high} {
  global pin_tracks
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {($high - $low) / double([llength $names])}]
  set last [dict create]
  foreach layer $layers {
    dict set last $layer -1000000
  }
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $pin_tracks $layer] origin pitch
    set target [expr {$low + ($index + 0.5) * $step}]
    set track [expr {max(round(($target - $origin) / $pitch), [dict get $last $layer] + 2)}]
    dict set last $layer $track
    set along [expr {$origin + $track * $pitch}]
    switch $side {
      west { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
    }
    set width [expr {$layer in {M4 M5} ? 0.024 : 0.032}]
    set size [expr {$side in {west east} ? [list 0.256 $width] : [list $width 0.256]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
