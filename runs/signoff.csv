name,figure,value
kinsale,bench_cycles,433017
kinsale,bench_packets_per_step,16
kinsale,bench_window_end_ns,3.75974e+06
kinsale,bench_window_start_ns,1.13488e+06
kinsale,cell_area_um2,1.43384e+06
kinsale,core_area_um2,4.65391e+06
kinsale,die_area_um2,8.31291e+06
kinsale,excepted_endpoints,622
kinsale,exceptions,24
kinsale,hold_slack_ns,0.005316
kinsale,max_delays_ns,8.68
kinsale,period_ns,8.68
kinsale,power_mw,10.4419
kinsale,setup_slack_ns,0.040517
kinsale,synth_cells,63416
kinsale,timed_endpoints,79937
kinsale,wire_length_um,6.51693e+06
