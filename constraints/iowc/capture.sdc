# Top, scan capture mode

# Define the scan and TAP clocks
# The clock multiplexers put scan_clk on the core and fabric trees, so clk and fclk carry no clock here.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Fix the scan controls
# Capture one functional cycle from the scan clock.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Limit slew and fanout
set_max_transition 250 [current_design]
set_max_fanout 24 [current_design]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the typical-only memories
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# Bound the TAP to scan clock crossings
# The TAP is not on the chains. Its MBIST flags still cross through synchronizers into the scan-clocked core,
# so each crossing is bounded by one scan period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks scan_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks tck]

# Budget the ports
# Every port has 4.5 ns of the scan period outside, TAP ports against the TAP clock.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set tap [at_mean_arrival tck]
set scan_inputs [get_ports -filter "direction == input" {clk fclk rst_n test_mode scan_en ahb_* req0_* req1_* cpl0_* cpl1_* fab_* scan_in*}]
set scan_outputs [get_ports -filter "direction == output" {ahb_* req0_* req1_* cpl0_* cpl1_* fab_* scan_out*}]
set_input_delay {*}$scan -max 4500 $scan_inputs
set_input_delay {*}$scan -min 0 $scan_inputs
set_output_delay {*}$scan -max 4500 $scan_outputs
set_output_delay {*}$scan -min 0 $scan_outputs
set_input_delay {*}$tap -max 4500 [get_ports -filter "direction == input" tap_*]
set_input_delay {*}$tap -min 0 [get_ports -filter "direction == input" tap_*]
set_output_delay {*}$tap -max 4500 [get_ports -filter "direction == output" tap_*]
set_output_delay {*}$tap -min 0 [get_ports -filter "direction == output" tap_*]
