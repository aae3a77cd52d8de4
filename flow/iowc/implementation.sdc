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

# Give hold between the core and fabric trees 30 ps more uncertainty
# In shift and capture both trees carry scan_clk, so the clock tree stage repairs hold on these paths, which the
# functional constraints leave unchecked. R54 lost up to 36 ps on them from there to its extracted wires (-26.2 ps
# at SS in shift, u_core_registers.read_data into u_ahb_slave.hrdata). With these checks in the route stage too,
# R56's hold repair there ran for 50 minutes and kept no buffer at all.
set_clock_uncertainty -hold 38 -from [get_clocks clk] -to [get_clocks fclk]
set_clock_uncertainty -hold 38 -from [get_clocks fclk] -to [get_clocks clk]
