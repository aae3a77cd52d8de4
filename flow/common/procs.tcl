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

# List the clock pins of the clock gates
proc clock_gate_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend pins [$inst findITerm CLK]
    }
  }
  return $pins
}

# Take pins off their clock nets, and return each pin with the root of the tree it was on
proc take_off_clock {pins} {
  set taken {}
  foreach iterm $pins {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend taken [list $iterm [clock_root $net]]
    $iterm disconnect
  }
  return $taken
}

# Name the root of a clock net: the port or the first cell other than a buffer or inverter behind it
proc clock_root {net} {
  for {set step 0} {$step < 4096} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      return "port [lindex $ports 0]"
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return "cell [$inst getName]"
    }
    set net [$input getNet]
  }
  return "net [$net getName]"
}

# Connect each taken pin to the clock leaf of the nearest register on the tree that it came from
# Registers behind clock gates are left out, since the gates are off the tree while it is built.
proc hang_on_nearest_leaves {taken} {
  set block [ord::get_db_block]
  set roots [dict create]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match DFF* $name] && ![string match SDF* $name]} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    set net_name [$net getName]
    if {![dict exists $roots $net_name]} {
      dict set roots $net_name [clock_root $net]
    }
    lassign [$clock_pin getAvgXY] found x y
    dict lappend leaves [dict get $roots $net_name] [list $x $y $net]
  }
  foreach item $taken {
    lassign $item iterm root
    if {![dict exists $leaves $root]} {
      error "clock: no register on the tree of $root for [[$iterm getInst] getName], only on [dict keys $leaves]"
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach leaf [dict get $leaves $root] {
      lassign $leaf leaf_x leaf_y net
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
    $iterm connect $best
  }
  puts "clock: [llength $taken] pins hung on register leaves"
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

# Let repair see the scan paths: time SI with scan_en free, but leave the enable's own setup to the shift mode
# Sign-off holds scan_en by case analysis in every mode, so this changes only what the flow repairs.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# Split every clock gate with more than max_sinks registers into clones, each beside its own group of registers
# One gate far up a large branch reaches its clock pin early, so its enable loses the branch's delay in the
# gating check. A clone per local group sits near the leaves, where the tree builder balances it with them.
proc split_clock_gates {max_sinks gate_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set master [$db findMaster $gate_master]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  foreach gate $gates {
    $gate swapMaster $master
    set out_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set groups [expr {int(ceil([llength $sinks] / double($max_sinks)))}]
    if {$groups < 2} continue

    # Cut the registers into bands by y, then each band into groups by x
    set bands [expr {int(ceil(sqrt($groups)))}]
    set per_band [expr {int(ceil($groups / double($bands)))}]
    set sorted [lsort -integer -index 2 $sinks]
    set clusters {}
    for {set band 0} {$band < $bands} {incr band} {
      set first [expr {$band * [llength $sorted] / $bands}]
      set last [expr {($band + 1) * [llength $sorted] / $bands - 1}]
      set row [lsort -integer -index 1 [lrange $sorted $first $last]]
      for {set part 0} {$part < $per_band} {incr part} {
        set low [expr {$part * [llength $row] / $per_band}]
        set high [expr {($part + 1) * [llength $row] / $per_band - 1}]
        if {$high >= $low} {
          lappend clusters [lrange $row $low $high]
        }
      }
    }

    # Keep the first group on the gate and give each other group a clone on the same clock and enables
    set index 0
    foreach cluster $clusters {
      set sum_x 0.0
      set sum_y 0.0
      foreach item $cluster {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
      }
      set x [expr {round($sum_x / [llength $cluster])}]
      set y [expr {round($sum_y / [llength $cluster])}]
      if {$index == 0} {
        set inst $gate
      } else {
        set inst [odb::dbInst_create $block $master "[$gate getName]_clone$index"]
        foreach pin {CLK ENA SE} {
          [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$out_net getName]_clone$index"]
        $net setSigType CLOCK
        [$inst findITerm GCLK] connect $net
        foreach item $cluster {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr index
    }
  }
  puts "clock: [llength $gates] clock gates, $clones clones added"
}
