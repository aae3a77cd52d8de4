# Top clock tree

source flow/common/settings.tcl
source flow/common/procs.tcl
source flow/iowc/setup.tcl

open_stage placed $bank_libs
apply_dont_use

# Split large clock gates into clones beside their registers, then legalize them
# The clones share their gate's tie net, which spanned the spine with 0.51 ns of slew at the TAP's test enables (R49),
# so each enable gets a tie cell of its own.
split_clock_gates $clock_gate_sinks $clock_gate_cell
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
move_off_blocks 0.5
detailed_placement -max_displacement $legal_displacement

# Take the memories and clock gates off the clock nets
# The tree builder would give them a tree of their own, clocked well before the registers that
# they talk to, and a gate's enable would lose that difference in its gating check.
# The TAP's gates stay on the TAP tree, whose few registers gave them few leaves: hung there, R49's 20 clones
# of the data register gate loaded one leaf net along the spine, with 208 ps of clock slew at TT. At 20 ns the
# TAP's gating checks need no balancing.
set memories [take_off_clock [memory_clock_pins]]
set gates_to_hang {}
foreach pin [clock_gate_pins] {
  set net [$pin getNet]
  if {$net ne "NULL" && [clock_root $net] ne "port tck"} {
    lappend gates_to_hang $pin
  }
}
set gates [take_off_clock $gates_to_hang]

# Build the tree of the registers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]

# Hang each memory and clock gate on the leaf of its nearest register
# A clone drives its few registers directly, so gated registers follow the leaves by one gate delay.
hang_on_nearest_leaves $memories
hang_on_nearest_leaves $gates

estimate_parasitics -placement
report_register_arrivals "tree built"

# Balance the registers on the leaves against those behind the clock gates, legalizing the new buffers before and after sizing
insert_leaf_buffers [lindex $clock_balance_buffers 0]
move_off_blocks 0.5
detailed_placement -max_displacement $legal_displacement
size_register_groups $clock_balance_buffers $clock_balance_gates $clock_sink_slew
move_off_blocks 0.5
detailed_placement -max_displacement $legal_displacement
estimate_parasitics -placement
report_register_arrivals "balanced and legalized"
report_bank_clocks

# Clock each bank so that its registers meet the mean arrival of the top's registers
# The bank's view gives its own insertion delay (max_clock_tree_path). A strong buffer beside the pin
# drives it, since a leaf buffer gave the pin a slew of 350 ps, and a chain ahead of it adds the difference.
set stream [open [dict get $bank_libs slow]]
regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [read $stream] -> bank_insertion
close $stream
set times [register_arrivals]
set target [expr {([tcl::mathop::+ {*}$times] / [llength $times]) - $bank_insertion}]
puts [format "clock: bank pins aimed at %.1f ps, the bank's own insertion %.1f ps" $target $bank_insertion]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set drivers [dict create]
foreach name [instances_of iowc_bank] {
  set pin [$block findInst $name]
  set pin [$pin findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set side [expr {$pin_x > [[$block getDieArea] xMax] / 2 ? -1 : 1}]
  set location [list [expr {$pin_x + $side * round(2.0 * $dbu)}] $pin_y]
  set driver [lindex [buffer_clock_pin $pin $bank_clock_driver $location] 0]
  dict set drivers $name [list [$driver findITerm A] $location]
}

# Add one delay stage a round ahead of each driver that is still more than half a stage early
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  foreach name [dict keys $drivers] {
    lassign [dict get $drivers $name] input location
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    if {$target - $arrival > $bank_clock_stage_delay / 2} {
      buffer_clock_pin $input $bank_clock_delay_cell $location
      puts [format "clock: %s at %.1f ps, one delay stage added" $name $arrival]
    }
  }
}

# Delay the fabric tree to the core tree's mean register arrival
# In shift and capture both trees carry scan_clk. R38's fabric registers were clocked about 630 ps ahead of
# the core's, and paths between the two trees missed hold by up to 547.6 ps there. The delay stages stand
# between the fabric clock multiplexer and the tree's root buffer.
proc flop_mean_arrival {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return [mean_arrival $pins]
}

set fabric_net [$block findNet $fabric_clock_net_name]
set loads [lsearch -all -inline -not -exact [$fabric_net getITerms] [$fabric_net getFirstOutput]]
lassign [[$fabric_net getFirstOutput] getAvgXY] found mux_x mux_y
set location [list $mux_x $mux_y]
set delayed [odb::dbNet_create $block ${fabric_clock_net_name}_delayed]
$delayed setSigType CLOCK
foreach load $loads {
  $load disconnect
  $load connect $delayed
}
set head [odb::dbInst_create $block [[ord::get_db] findMaster $bank_clock_delay_cell] fabric_tree_delay]
[$head findITerm A] connect $fabric_net
[$head findITerm Y] connect $delayed
$head setLocation {*}$location
$head setPlacementStatus PLACED

# Add the stages that the gap needs at the delay that the last stages gave, a few rounds
set stage_delay $bank_clock_stage_delay
set previous ""
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set core_arrival [flop_mean_arrival clk]
  set fabric_arrival [flop_mean_arrival fclk]
  if {$previous ne ""} {
    set stage_delay [expr {max(5.0, ($fabric_arrival - $previous) / $added)}]
  }
  puts [format "clock: fabric registers at %.1f ps, core registers at %.1f ps, %.1f ps a stage" $fabric_arrival $core_arrival $stage_delay]
  set gap [expr {$core_arrival - $fabric_arrival}]
  if {$gap <= $stage_delay / 2} break
  set added [expr {max(1, round($gap / $stage_delay))}]
  buffer_clock_pin [$head findITerm A] [lrepeat $added $bank_clock_delay_cell] $location
  set previous $fabric_arrival
}

# Delay each reset to its synchronizer in a chain of buffers
# In shift and capture a reset is timed against the mean arrival of scan_clk (tck for the TAP's), and R52's
# synchronizers released inside their removal windows at SS, by 139 ps (ahb_hresetn), 88 ps (rst_n) and 42 ps
# (tap_trst_n). The functional trees place these registers within 20 ps of their clock's mean, so the gap comes
# from the scan clock's path and cannot be sized here. At about 26 ps a stage at SS (the fabric tree's delay
# stages on R52), each chain covers its miss with 40 ps or more to spare. Since the TAP's own flip-flops reset
# from tap_trst_n, its budget counts from the TAP data register's clock, 79 ps ahead of the synchronizer's, and
# R64 missed removal by 27.1 ps at SS and 26.3 ps at FF behind three stages, so that chain has six.
# The chains go between the reset's input buffers and the reset pins, where the functional bounds (one period
# of the reset's own clock) leave room.
set added 0
foreach {port stages} {ahb_hresetn 7 rst_n 5 tap_trst_n 6} {
  set reset_loads [dict create]
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] in {RESETN SETN}} {
        dict lappend reset_loads [$net getName] $iterm
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }

  # Insert the chain ahead of the reset pins of each net
  dict for {name loads} $reset_loads {
    set delayed [$block findNet $name]
    lassign [[$delayed getFirstOutput] getAvgXY] found reset_x reset_y
    foreach load $loads {
      $load disconnect
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $bank_clock_delay_cell] reset_delay_$added]
      set next [odb::dbNet_create $block reset_delayed_$added]
      [$buffer findITerm A] connect $delayed
      [$buffer findITerm Y] connect $next
      $buffer setLocation $reset_x $reset_y
      $buffer setPlacementStatus PLACED
      set delayed $next
      incr added
    }
    foreach load $loads {
      $load connect $delayed
    }
  }
  puts "reset: $port delayed by $stages stages at [llength [concat {*}[dict values $reset_loads]]] reset pins"
}

move_off_blocks 0.5
detailed_placement -max_displacement $legal_displacement
estimate_parasitics -placement
report_bank_clocks
puts [format "clock: fabric registers at %.1f ps, core registers at %.1f ps" [flop_mean_arrival fclk] [flop_mean_arrival clk]]
report_clock_skew -digits 1

# Read the constraints again, so that port budgets count from the mean arrivals of the finished trees
set ::clock_tree_built 1
read_sdc $sdc_file
free_scan_enable
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Buffer the clock gates' enables, then repair hold at every corner, leaving setup to global route
# Paths between the core and fabric trees get hold checks here, since the test modes clock both trees from
# scan_clk. The functional constraints leave these crossings without them.
repair_design
unset_path_exceptions -hold -from [get_clocks fclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks fclk]
repair_timing -hold -hold_margin 10
move_off_blocks 0.5
detailed_placement -max_displacement $legal_displacement
check_placement

write_db $out_dir/cts.odb
estimate_parasitics -placement
report_stage cts
report_clock_skew >> $out_dir/reports/cts.txt
