# Bank, scan shift mode

# Define the scan clock
# The top's clock multiplexer puts the scan clock on the bank's clock pin.
set period 10000
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Fix the scan controls
# Hold the chains in shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Budget the ports
# The top's side takes 60% of the scan period, as in functional mode.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set outside [expr {0.6 * $period}]
set_input_delay {*}$scan -max $outside [all_inputs -no_clocks]
set_input_delay {*}$scan -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan -max $outside [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
