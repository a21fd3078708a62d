name,figure,value
kinsale,bench_cycles,433017
kinsale,bench_packets_per_step,16
kinsale,bench_window_end_ns,3.75974e+06
kinsale,bench_window_start_ns,1.13488e+06
kinsale,cell_area_um2,1.47647e+06
kinsale,core_area_um2,4.6529e+06
kinsale,die_area_um2,8.31156e+06
kinsale,excepted_endpoints,622
kinsale,exceptions,24
kinsale,hold_slack_ns,0.016098
kinsale,max_delays_ns,8.68
kinsale,period_ns,8.68
kinsale,power_mw,10.6384
kinsale,setup_slack_ns,0.055599
kinsale,synth_cells,63234
kinsale,timed_endpoints,80257
kinsale,wire_length_um,6.65773e+06
