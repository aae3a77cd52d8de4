# Bank clock tree

source flow/common/settings.tcl
source flow/common/procs.tcl
source flow/iowc_bank/setup.tcl

open_stage placed
apply_dont_use

# Split large clock gates into clones beside their registers, then legalize them
split_clock_gates $clock_gate_sinks $clock_gate_cell
detailed_placement

# Take the memories and clock gates off the clock nets
# The tree builder would give them a tree of their own, clocked well before the registers that
# they talk to, and a gate's enable would lose that difference in its gating check.
set memories [take_off_clock [memory_clock_pins]]
set gates [take_off_clock [clock_gate_pins]]

# Build the tree of the registers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]

# Hang each memory and clock gate on the leaf of its nearest register
# A clone drives its few registers directly, so gated registers follow the leaves by one gate delay.
hang_on_nearest_leaves $memories
hang_on_nearest_leaves $gates

# Read the constraints again, so that port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
free_scan_enable
estimate_parasitics -placement
report_register_arrivals "tree built"

# Balance the registers on the leaves against those behind the clock gates, legalizing the new buffers before and after sizing
insert_leaf_buffers [lindex $clock_balance_buffers 0]
detailed_placement
size_register_groups $clock_balance_buffers $clock_balance_gates $clock_sink_slew
detailed_placement
estimate_parasitics -placement
report_register_arrivals "balanced and legalized"
report_clock_skew -digits 1
report_worst_slack -max -digits 1

# Buffer the clock gates' enables, then repair hold at every corner
# Setup repair is left to the ECO on the routed database: on the bank it made no pass in half an hour.
repair_design
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

write_db $out_dir/cts.odb
estimate_parasitics -placement
report_stage cts
report_clock_skew >> $out_dir/reports/cts.txt
