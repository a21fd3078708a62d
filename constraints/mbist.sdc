# Memory BIST mode: March C- at the core clock, one SRAM at a time

# clocks
create_clock -name core_clk -period 8.68 [get_ports core_clk]
create_clock -name adc_clk -period 130.2 [get_ports adc_clk]
create_clock -name host_clk -period 40.0 [get_ports host_clk]

# BIST runs with the functional clocks and scan off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_mode]

# board, margins, interfaces and crossings
source constraints/common.tcl

# The status flags change once per test and are read long after they settle,
# so the paths to their pads are bounded to one core period.
set_max_delay 8.68 -ignore_clock_latency -to [get_ports {bist_done bist_fail}]
set_false_path -hold -to [get_ports {bist_done bist_fail}]
