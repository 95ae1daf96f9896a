name,figure,value
tpr_port,bench_lost_messages,0
tpr_port,bench_port_mbps,1003
tpr_port,bench_restart_cycles,5
tpr_port,cell_area_um2,1.20701e+06
tpr_port,core_area_um2,1.92241e+06
tpr_port,die_area_um2,1.94628e+06
tpr_port,excepted_endpoints,694
tpr_port,exceptions,18
tpr_port,hold_slack_ns,0.051017
tpr_port,max_delays_ns,7.5
tpr_port,period_ns,8.333
tpr_port,power_mw,33.013
tpr_port,setup_slack_ns,0.10004
tpr_port,synth_cells,32038
tpr_port,timed_endpoints,49477
tpr_port,wire_length_um,3.28002e+06
tpr_top,bench_lost_messages,0
tpr_top,bench_port_mbps,1003
tpr_top,bench_restart_cycles,5
tpr_top,cell_area_um2,1.51822e+06
tpr_top,core_area_um2,1.23807e+07
tpr_top,die_area_um2,1.24567e+07
tpr_top,excepted_endpoints,534
tpr_top,exceptions,13
tpr_top,hold_slack_ns,0.079466
tpr_top,max_delays_ns,7.5
tpr_top,period_ns,8.333
tpr_top,power_mw,187.355
tpr_top,setup_slack_ns,0.153322
tpr_top,synth_cells,100064
tpr_top,timed_endpoints,57138
tpr_top,wire_length_um,6.16445e+06
