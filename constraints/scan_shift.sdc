# Scan shift: every domain runs from the core clock pad at 20 MHz

# clock
create_clock -name core_clk -period 50.0 [get_ports core_clk]

# Test mode selects the core clock at both clock muxes and bypasses the reset
# synchronizers; the reset pads are held inactive so that shifting never clears
# a chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports adc_rst_n]
set_case_analysis 1 [get_ports host_rst_n]

source constraints/common.tcl

# scan data: chains enter on adc_i[7:0] and leave on host_out_data[7:0]
set_input_delay -clock core_clk -max 20.0 [get_ports {adc_i[0] adc_i[1] adc_i[2] adc_i[3] adc_i[4] adc_i[5] adc_i[6] adc_i[7]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {adc_i[0] adc_i[1] adc_i[2] adc_i[3] adc_i[4] adc_i[5] adc_i[6] adc_i[7]}]
set_output_delay -clock core_clk -max 20.0 [get_ports {host_out_data[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {host_out_data[*]}]

# other data pins, held by the tester at the same budget
set_input_delay -clock core_clk -max 20.0 [get_ports {adc_i[8] adc_i[9] adc_q[*] host_in_data[*] host_in_valid host_out_credit}]
set_input_delay -clock core_clk -min 0.0 [get_ports {adc_i[8] adc_i[9] adc_q[*] host_in_data[*] host_in_valid host_out_credit}]
set_output_delay -clock core_clk -max 20.0 [get_ports {host_out_valid host_in_credit bist_done bist_fail}]
set_output_delay -clock core_clk -min 0.0 [get_ports {host_out_valid host_in_credit bist_done bist_fail}]
