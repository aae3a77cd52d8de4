# Top placement

source flow/common/settings.tcl
source flow/common/procs.tcl
source flow/iowc/setup.tcl

open_stage floorplan $bank_libs
apply_dont_use
check_setup -verbose -unconstrained_endpoints

# Spread the cells, driven by timing and congestion
global_placement -timing_driven -routability_driven -density [placement_density $place_density]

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
