# Scan insertion

# Swap every plain flop for its scan twin, keeping its name and nets, except the flops named in skip_names
# SDFH has only QN, like the DFFHQN family that synthesis maps to, so with SE low the function is unchanged.
proc replace_scan_flops {enable_port {skip_names {}}} {
  set skip [dict create]
  foreach name $skip_names {
    dict set skip $name 1
  }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]] && ![dict exists $skip [$inst getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
  }
  puts "scan: replaced [llength $flops] flops with scan flops"
  return [llength $flops]
}

# Give the database's name of a timer's cell name, whose brackets the database escapes
proc database_name {cell} {
  return [string map {[ \\[ ] \\]} [get_full_name $cell]]
}

# List the scan flops
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Give the centre of an instance in microns
proc inst_center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Order flops along a strip as a serpentine of sub-rows, so that neighbours in the chain are neighbours on the die
# An even number of sub-rows makes the chain start and end on the same side, near the scan pins.
proc serpentine_order {flops sub_row_height start_east} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend keyed [list $inst $x $y]
  }
  set keyed [lsort -real -index 2 $keyed]
  if {![llength $keyed]} {
    return {}
  }
  set low [lindex $keyed 0 2]
  set high [lindex $keyed end 2]
  set sub_rows [expr {max(2, 2 * int(ceil(($high - $low + 1e-6) / $sub_row_height / 2.0)))}]
  set height [expr {($high - $low + 1e-6) / $sub_rows}]
  set rows {}
  for {set row 0} {$row < $sub_rows} {incr row} {
    lappend rows {}
  }
  foreach item $keyed {
    set row [expr {min($sub_rows - 1, int(([lindex $item 2] - $low) / $height))}]
    lset rows $row [concat [lindex $rows $row] [list $item]]
  }
  set ordered {}
  for {set row 0} {$row < $sub_rows} {incr row} {
    set westward [expr {($row % 2 == 0) == $start_east}]
    set sorted [lsort -real -index 1 {*}[expr {$westward ? "-decreasing" : ""}] [lindex $rows $row]]
    foreach item $sorted {
      lappend ordered [lindex $item 0]
    }
  }
  return $ordered
}

# Move each synchroniser's second stage right behind its first, so that the first stage feeds nothing else
proc keep_synchronisers_together {ordered} {
  set names [lmap inst $ordered {$inst getName}]
  set result {}
  foreach inst $ordered name $names {
    set first_stage [string map {.stage2 .stage1} $name]
    if {$first_stage ne $name && [lsearch -exact $names $first_stage] >= 0} continue
    lappend result $inst
    if {[string first .stage1 $name] >= 0} {
      set index [lsearch -exact $names [string map {.stage1 .stage2} $name]]
      if {$index < 0} {
        error "scan: the second stage of $name is not in its strip"
      }
      lappend result [lindex $ordered $index]
    }
  }
  if {[llength $result] != [llength $ordered]} {
    error "scan: ordering lost flops, [llength $result] of [llength $ordered]"
  }
  return $result
}

# Cut flops into equal strips from south to north, one strip a chain
# A synchroniser's second stage joins the strip of its first stage.
proc split_into_strips {flops count} {
  set names [dict create]
  foreach inst $flops {
    dict set names [$inst getName] $inst
  }
  set keyed {}
  set partners [dict create]
  foreach inst $flops {
    set name [$inst getName]
    set first_stage [string map {.stage2 .stage1} $name]
    if {$first_stage ne $name && [dict exists $names $first_stage]} {
      dict set partners $first_stage $inst
      continue
    }
    lappend keyed [list $inst [lindex [inst_center $inst] 1]]
  }
  set keyed [lsort -real -index 1 $keyed]
  set total [llength $keyed]
  set strips {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set members {}
    foreach item [lrange $keyed $first $last] {
      set inst [lindex $item 0]
      lappend members $inst
      if {[dict exists $partners [$inst getName]]} {
        lappend members [dict get $partners [$inst getName]]
      }
    }
    lappend strips $members
  }
  return $strips
}

# Give a port's net, making one if the port has none
proc port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# Connect a chain of flops from a start net, and return the net of its last output
proc connect_chain {flops start_net} {
  set net $start_net
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $net
    }
  }
  return $net
}

# Gate a net with an enable port in a new AND gate beside a location, and return its output net
proc add_gate {name from_net enable_port location gate_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $gate_master] $name]
  [$gate findITerm A] connect $from_net
  [$gate findITerm B] connect [port_net $enable_port]
  set out_net [odb::dbNet_create $block ${name}_y]
  [$gate findITerm Y] connect $out_net
  lassign $location x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
  return $out_net
}

# Add a lockup latch on a clock, driven from a net, beside a location, and return its output net
# The latch is open while its clock is low, so the next stage sees the data half a period late.
proc add_lockup {name from_net clock_net location lockup_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] $name]
  [$latch findITerm D] connect $from_net
  [$latch findITerm CLK] connect $clock_net
  set out_net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out_net
  lassign $location x y
  $latch setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $latch setPlacementStatus PLACED
  return $out_net
}

# Drive an output port from a net, freeing it from the tie that synthesis left on it
proc drive_port {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_tie $old
  }
  $bterm connect $net
}

# Remove a tie cell whose net no longer has a load
proc remove_dead_tie {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Give a port's location in microns
proc port_location {port_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Follow a scan path from a net to the next scan element, through buffers that repair inserted
# Return {inst pin} of the element, or {port name} at an output port.
proc next_scan_element {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          return [list $inst SI]
        }
        if {[string match DLL* $master] && $pin eq "D"} {
          return [list $inst D]
        }
        if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} {
          return [list $inst $pin]
        }
        # Scan outputs leave through their test-mode gate
        if {[regexp {^(BUF|HB|AND2)} $master]} {
          lappend next_frontier [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next_frontier
  }
  return {}
}

# Trace every chain from its scan input in the database and write it in DEF SCANCHAINS syntax
# Elements are listed in shift order; a hardened block stands for its own chain between its scan pins.
proc write_scandef {file_name chains} {
  set block [ord::get_db_block]
  set stream [open $file_name w]
  puts $stream "# Scan chains of [$block getName], traced from the database by flow/common/scan.tcl"
  puts $stream "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;"
  puts $stream "SCANCHAINS [expr {[llength $chains] / 2}] ;"
  set lengths {}
  foreach {chain_name in_port} $chains {
    set elements {}
    set flops 0
    set net [port_net $in_port]
    set stop ""
    while {1} {
      set found [next_scan_element $net]
      if {![llength $found]} {
        close $stream
        error "scan: chain $chain_name breaks after [llength $elements] elements"
      }
      lassign $found inst pin
      if {$inst eq "port"} {
        set stop $pin
        break
      }
      set master [$inst getMaster]
      if {[$master isBlock]} {
        regsub {scan_in} $pin scan_out out_pin
        lappend elements "[$inst getName] ( IN $pin ) ( OUT $out_pin )"
        set net [[$inst findITerm $out_pin] getNet]
      } elseif {$pin eq "SI"} {
        lappend elements "[$inst getName] ( IN SI ) ( OUT QN )"
        incr flops
        set net [[$inst findITerm QN] getNet]
      } else {
        lappend elements "[$inst getName] ( IN D ) ( OUT Q )"
        set net [[$inst findITerm Q] getNet]
      }
      if {[llength $elements] > 100000} {
        close $stream
        error "scan: chain $chain_name does not end"
      }
    }
    puts $stream "  - $chain_name\n    + START PIN $in_port\n    + STOP PIN $stop"
    puts $stream "    + ORDERED"
    foreach element $elements {
      puts $stream "      $element"
    }
    puts $stream "    ;"
    lappend lengths $flops
  }
  puts $stream "END SCANCHAINS\nEND DESIGN"
  close $stream
  puts "scan: wrote [llength $lengths] chains to $file_name, flops per chain [lsort -integer -unique $lengths]"
  return $lengths
}
