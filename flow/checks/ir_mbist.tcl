# Static IR drop of one supply net with memory power only

foreach name {ODB NET VOLTS POWERS VOLTAGE_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL input $name: not given"
    exit 1
  }
}
set net_name $::env(NET)
set volts $::env(VOLTS)
set powers $::env(POWERS)
set sources [expr {[info exists ::env(SOURCES)] ? $::env(SOURCES) : ""}]
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  puts "FAIL net $net_name: not in $::env(ODB)"
  exit 1
}

# Set the kit's layer resistances
# The platform's setRC.tcl gives ohms per micron of a minimum-width wire and per cut, in kilohms. The solver takes
# ohms per square and per cut. M8 and M9 have no entry and take M7's sheet resistance, V9 takes V8's.
set stream [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set rc [read $stream]
close $stream
set sheets {}
foreach {- kind layer kilohms} [regexp -all -inline -- {-(layer|via) (\S+) -resistance (\S+)} $rc] {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} continue
  if {$kind eq "via"} {
    $tech_layer setResistance [expr {$kilohms * 1000.0}]
  } else {
    set sheet [expr {$kilohms * 1000.0 * [$tech_layer getWidth] / double($dbu)}]
    $tech_layer setResistance $sheet
    dict set sheets $layer $sheet
  }
}
foreach {layer like} {M8 M7 M9 M7} {
  if {[$tech findLayer $layer] ne "NULL" && [dict exists $sheets $like]} {
    [$tech findLayer $layer] setResistance [dict get $sheets $like]
  }
}
if {[$tech findLayer V9] ne "NULL" && [$tech findLayer V8] ne "NULL"} {
  [$tech findLayer V9] setResistance [[$tech findLayer V8] getResistance]
}

# Hold the supplies
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# Give every memory and bank its power, and every other instance none
set counts {}
set total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set power 0.0
  foreach {pattern watts} $powers {
    if {[string match $pattern $master]} {
      set power $watts
      break
    }
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  if {$power > 0} {
    dict incr counts $master
    set total [expr {$total + $power}]
  }
}
dict for {master count} $counts {
  puts "ir_mbist: load $master $count"
}
puts [format "ir_mbist: total %.4f mW on %s at %g V" [expr {$total * 1e3}] $net_name $volts]

# Choose the feed points
# The solver feeds a net over all of its pins, so the pins become plain wires and the feed points become the only pin.
set pin_shapes {}
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend pin_shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set feeds {}
if {$sources eq ""} {
  set top_level -1
  foreach shape $pin_shapes {
    set top_level [expr {max($top_level, [[lindex $shape 0] getRoutingLevel])}]
  }
  foreach shape $pin_shapes {
    if {[[lindex $shape 0] getRoutingLevel] == $top_level} { lappend feeds $shape }
  }
  set words "[llength $feeds] pin shapes on the top pin layer"
} else {
  # Take a square of the wire's width under each given point
  foreach {layer x y} $sources {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set under {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          set under $box
          break
        }
      }
      if {$under ne ""} break
    }
    if {$under eq ""} {
      puts "FAIL sources/$net_name: $layer ($x, $y) lies on no wire of $net_name"
      exit 1
    }
    set half [expr {min([$under getDX], [$under getDY]) / 2}]
    set left [expr {min(max($x - $half, [$under xMin]), [$under xMax] - 2 * $half)}]
    set low [expr {min(max($y - $half, [$under yMin]), [$under yMax] - 2 * $half)}]
    lappend feeds [list [$tech findLayer $layer] $left $low [expr {$left + 2 * $half}] [expr {$low + 2 * $half}]]
  }
  set words "[llength $feeds] given feed points"
}
if {![llength $feeds]} {
  puts "FAIL sources/$net_name: $net_name has no pin and no feed point"
  exit 1
}
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net ir_source] }
set pin [odb::dbBPin_create $port]
foreach feed $feeds {
  odb::dbBox_create $pin {*}$feed
}
$pin setPlacementStatus FIRM
puts "ir_mbist: $net_name fed at $words"

# Solve the grid
analyze_power_grid -net $net_name -voltage_file $::env(VOLTAGE_FILE)
puts "ir_mbist: wrote $::env(VOLTAGE_FILE)"
