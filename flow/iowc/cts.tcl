# Top clock tree

source flow/common/settings.tcl
source flow/common/procs.tcl
source flow/iowc/setup.tcl

open_stage placed $bank_libs
apply_dont_use

# Take the memories off the clock net
# The tree builder would give them a tree of their own, clocked well before the registers that they talk to.
set memory_pins [memory_clock_pins]
foreach iterm $memory_pins {
  $iterm disconnect
}

# Build the tree from the port
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]

# Hang each memory on the leaf of its nearest register
foreach iterm $memory_pins {
  puts "clock: [[$iterm getInst] getName] on [hang_on_nearest_register $iterm]"
}

# Read the constraints again, so that port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Repair setup, then hold at every corner
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

write_db $out_dir/cts.odb
estimate_parasitics -placement
report_stage cts
report_clock_skew >> $out_dir/reports/cts.txt
