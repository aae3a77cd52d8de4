# Bank placement

source flow/common/settings.tcl
source flow/common/procs.tcl
source flow/iowc_bank/setup.tcl
source flow/common/scan.tcl

open_stage floorplan
apply_dont_use

# Spread the cells, driven by timing and congestion
global_placement -timing_driven -routability_driven -density [placement_density $place_density]

# Stitch the chains in placement order, one strip of the bank each, south to north
# The top holds the lockup latches at each chain's entry to and exit from the bank, so the bank's
# scan outputs come straight from their last flops and keep a flop-to-pin path in functional mode.
set strips [split_into_strips [scan_flops] $scan_chains]
set chain_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set ordered [serpentine_order [lindex $strips $chain] $scan_sub_row_height 1]
  set last_net [connect_chain $ordered [port_net "scan_in\[$chain\]"]]
  drive_port "scan_out\[$chain\]" $last_net
  lappend chain_ports chain$chain "scan_in\[$chain\]"
  puts "scan: chain $chain has [llength $ordered] flops"
}
write_scandef $out_dir/reports/stitched.scandef $chain_ports
check_setup -verbose -unconstrained_endpoints

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Repair setup at the slow corner
repair_timing -setup -skip_last_gasp

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out_dir/placed.odb
estimate_parasitics -placement
report_stage placed
