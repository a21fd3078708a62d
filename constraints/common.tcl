# Board, margins and derates for every mode, and the interfaces of the two
# operating modes (after the clocks and case analysis)

# board: sg13g2_buf_4 drives each input, clocks too, and 10 pF loads each output
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# margins
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# 5% on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The rest holds where the ADC and host clocks run (func and mbist); scan
# shift has its own budgets.
if {[llength [get_clocks -quiet host_clk]]} {

    # The pad budgets count from the clock pad's edge, as the board sees
    # them, so the input registers' clock insertion is hold that the flow
    # repairs with delay cells on the inputs.

    # ADC interface
    set_input_delay -clock adc_clk -max 58.0 [get_ports {adc_i[*] adc_q[*]}]
    set_input_delay -clock adc_clk -min 0.0 [get_ports {adc_i[*] adc_q[*]}]

    # host link
    set_input_delay -clock host_clk -max 16.0 [get_ports {host_in_data[*] host_in_valid host_out_credit}]
    set_input_delay -clock host_clk -min 0.0 [get_ports {host_in_data[*] host_in_valid host_out_credit}]
    set_output_delay -clock host_clk -max 16.0 [get_ports {host_out_data[*] host_out_valid host_in_credit}]
    set_output_delay -clock host_clk -min 0.0 [get_ports {host_out_data[*] host_out_valid host_in_credit}]

    # Resets are asynchronous at the pads and reach only their synchronizers,
    # so we bound each pad-to-synchronizer path to one core period and drop hold.
    set_max_delay 8.68 -ignore_clock_latency -from [get_ports {core_rst_n adc_rst_n host_rst_n}]
    set_false_path -hold -from [get_ports {core_rst_n adc_rst_n host_rst_n}]

    # ADC to core: the sample toggle, the held sample and the reset flag are
    # synchronized, and the held sample is stable for several core cycles, so
    # each path is bounded to one core period. Nothing crosses the other way.
    set_max_delay 8.68 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]

    # Crossings between the core and host domains: Gray pointers, the
    # configuration FIFO and the reset flags. One core period keeps the skew
    # between pointer bits below a cycle of either clock.
    set_max_delay 8.68 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
    set_max_delay 8.68 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
}
