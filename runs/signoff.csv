name,figure,value
brx,bench_symbols_per_cycle,8
brx,cell_area_um2,7102.84
brx,core_area_um2,128249
brx,die_area_um2,129440
brx,excepted_endpoints,424
brx,exceptions,18
brx,hold_slack_ns,0.011889
brx,max_delays_ns,1
brx,period_ns,1
brx,power_mw,287.193
brx,setup_slack_ns,0.043123
brx,synth_cells,27193
brx,timed_endpoints,54108
brx,wire_length_um,600516
brx_port,bench_symbols_per_cycle,8
brx_port,cell_area_um2,4549.86
brx_port,core_area_um2,13335.7
brx_port,die_area_um2,13608
brx_port,excepted_endpoints,8
brx_port,exceptions,6
brx_port,hold_slack_ns,0.010063
brx_port,period_ns,1
brx_port,power_mw,33.8898
brx_port,setup_slack_ns,0.037005
brx_port,synth_cells,26586
brx_port,timed_endpoints,21342
brx_port,wire_length_um,149627
brx_port_revb,bench_symbols_per_cycle,8
brx_port_revb,cell_area_um2,4531.62
brx_port_revb,core_area_um2,12307.4
brx_port_revb,die_area_um2,12571.2
brx_port_revb,excepted_endpoints,8
brx_port_revb,exceptions,6
brx_port_revb,hold_slack_ns,0.010581
brx_port_revb,period_ns,1
brx_port_revb,power_mw,33.4019
brx_port_revb,setup_slack_ns,0.031869
brx_port_revb,synth_cells,26586
brx_port_revb,timed_endpoints,21342
brx_port_revb,wire_length_um,146474
brx_revb,bench_symbols_per_cycle,8
brx_revb,cell_area_um2,6977.61
brx_revb,core_area_um2,119248
brx_revb,die_area_um2,120373
brx_revb,excepted_endpoints,424
brx_revb,exceptions,18
brx_revb,hold_slack_ns,0.005051
brx_revb,max_delays_ns,1
brx_revb,period_ns,1
brx_revb,power_mw,285.201
brx_revb,setup_slack_ns,0.039802
brx_revb,synth_cells,27193
brx_revb,timed_endpoints,54108
brx_revb,wire_length_um,566321
