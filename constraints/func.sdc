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

# BIST status: the flags change only in BIST mode and hold their reset value
# here, and the specification gives them no port budget, so the paths to
# their pads are bounded to one core period as in the BIST mode.
set_max_delay 8.68 -ignore_clock_latency -to [get_ports {bist_done bist_fail}]
set_false_path -hold -to [get_ports {bist_done bist_fail}]
