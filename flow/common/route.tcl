# Routing

source flow/common/settings.tcl
source flow/common/procs.tcl
source flow/$::env(LEVEL)/setup.tcl

set ::clock_tree_built 1
open_stage cts $block_libs
set_propagated_clock [all_clocks]
free_scan_enable
apply_dont_use

# Route signals from M2 and clocks from M4 up to the level's top layer
set_routing_resources
# Overflow left after the iterations is reported, and detailed routing shows what it costs
# Resistance-aware mode also puts clock nets first in every rip-up order. Without it the router took the bank's
# channel clocks around the north memories, up to 29 fF more a net (runs/bank_clock_detours.rst).
global_route -guide_file $out_dir/route.guide -congestion_iterations $route_congestion_iterations -allow_congestion \
  -resistance_aware -congestion_report_file $out_dir/reports/congestion.rpt -verbose
write_db $out_dir/grouted.odb
estimate_parasitics -global_routing
report_stage grouted

# Repair slew, setup with a margin for detailed routing, and hold where the level asks for it, on the routed wires,
# then route the changes again
# R39's bank lost 44 ps of setup from global route to its extracted wires. Legalization runs inside the
# incremental route, so that the router sees every cell it moves.
repair_design
repair_timing -setup -skip_last_gasp -setup_margin $route_setup_margin
if {$route_hold_repair} {
  repair_timing -hold -hold_margin 10
}
global_route -start_incremental
move_off_blocks 0.5
detailed_placement
check_placement

# Route the repaired nets again; overflow left here is reported and judged by detailed routing
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage repaired

write_db $out_dir/repaired.odb
