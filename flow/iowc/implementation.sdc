# Top, functional mode with port margins for implementation

source constraints/iowc/func.sdc

# Tighten the west handshake ports
# Their wires cross a bank column in an M6 band, and global route sees only part of the coupling there.
# From global route to extraction R52 lost 106 ps on cpl0_ready into the completion registers and 132 ps from
# u_request1.ready out to req1_ready, so the place and route stages repair these paths to 80 ps more than the
# budget. Sign-off times them against the budget alone.
set handshake_margin 80
set_input_delay {*}$core -max [expr {560 + $handshake_margin}] [get_ports {req0_valid req0_first req0_last req1_valid req1_first req1_last}]
set_input_delay {*}$core -max [expr {625 + $handshake_margin}] [get_ports {cpl0_ready cpl1_ready}]
set_output_delay {*}$core -max [expr {625 + $handshake_margin}] [get_ports {req0_ready req1_ready cpl0_valid cpl1_valid}]

# Check hold between the core and fabric trees
# In shift and capture both trees carry scan_clk, and R54 missed hold there by up to 26.2 ps at SS
# (u_core_registers.read_data into u_ahb_slave.hrdata), since only the clock tree stage repaired these paths.
unset_path_exceptions -hold -from [get_clocks fclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks fclk]
