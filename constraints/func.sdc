# Functional mode: three asynchronous clocks from their pads

# clocks
create_clock -name core_clk -period 8.68 [get_ports core_clk]
create_clock -name adc_clk -period 130.2 [get_ports adc_clk]
create_clock -name host_clk -period 40.0 [get_ports host_clk]

# The test controls are static in operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

# board, margins, interfaces and crossings
source constraints/common.tcl

# BIST status: its clock is stopped in this mode, so the flags hold their
# reset value and the budget below times no path.
set tester [at_mean_arrival core_clk]
set_output_delay {*}$tester -max 0.0 [get_ports {bist_done bist_fail}]
set_output_delay {*}$tester -min 0.0 [get_ports {bist_done bist_fail}]
