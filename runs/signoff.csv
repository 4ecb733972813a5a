name,figure,value
brx,bench_symbols_per_cycle,8
brx,cell_area_um2,7163.2
brx,core_area_um2,128249
brx,die_area_um2,129440
brx,excepted_endpoints,438
brx,exceptions,18
brx,hold_slack_ns,0.012054
brx,max_delays_ns,1
brx,period_ns,1
brx,power_mw,283.777
brx,setup_slack_ns,0.029449
brx,synth_cells,27212
brx,timed_endpoints,54108
brx,wire_length_um,589218
brx_eco1,bench_symbols_per_cycle,8
brx_eco1,cell_area_um2,7232.79
brx_eco1,core_area_um2,128249
brx_eco1,die_area_um2,129440
brx_eco1,excepted_endpoints,438
brx_eco1,exceptions,18
brx_eco1,hold_slack_ns,0.011678
brx_eco1,max_delays_ns,1
brx_eco1,period_ns,1
brx_eco1,power_mw,287.842
brx_eco1,setup_slack_ns,0.037235
brx_eco1,synth_cells,27126
brx_eco1,timed_endpoints,54108
brx_eco1,wire_length_um,593330
brx_eco2,bench_symbols_per_cycle,8
brx_eco2,cell_area_um2,7232.79
brx_eco2,core_area_um2,128249
brx_eco2,die_area_um2,129440
brx_eco2,excepted_endpoints,438
brx_eco2,exceptions,18
brx_eco2,hold_slack_ns,0.011678
brx_eco2,max_delays_ns,1
brx_eco2,period_ns,1
brx_eco2,power_mw,288.279
brx_eco2,setup_slack_ns,0.037235
brx_eco2,synth_cells,27126
brx_eco2,timed_endpoints,54108
brx_eco2,wire_length_um,593330
brx_port,bench_symbols_per_cycle,8
brx_port,cell_area_um2,4539.8
brx_port,core_area_um2,13335.7
brx_port,die_area_um2,13608
brx_port,excepted_endpoints,8
brx_port,exceptions,6
brx_port,hold_slack_ns,0.010339
brx_port,period_ns,1
brx_port,power_mw,33.5101
brx_port,setup_slack_ns,0.018703
brx_port,synth_cells,26344
brx_port,timed_endpoints,21342
brx_port,wire_length_um,146592
brx_port_eco2,bench_symbols_per_cycle,8
brx_port_eco2,cell_area_um2,4614.73
brx_port_eco2,core_area_um2,13335.7
brx_port_eco2,die_area_um2,13608
brx_port_eco2,excepted_endpoints,8
brx_port_eco2,exceptions,6
brx_port_eco2,hold_slack_ns,0.010101
brx_port_eco2,period_ns,1
brx_port_eco2,power_mw,34.0225
brx_port_eco2,setup_slack_ns,0.037385
brx_port_eco2,synth_cells,26308
brx_port_eco2,timed_endpoints,21342
brx_port_eco2,wire_length_um,150165
brx_port_revb,bench_symbols_per_cycle,8
brx_port_revb,cell_area_um2,4575.32
brx_port_revb,core_area_um2,12307.4
brx_port_revb,die_area_um2,12571.2
brx_port_revb,excepted_endpoints,8
brx_port_revb,exceptions,6
brx_port_revb,hold_slack_ns,0.011898
brx_port_revb,period_ns,1
brx_port_revb,power_mw,33.8729
brx_port_revb,setup_slack_ns,0.020514
brx_port_revb,synth_cells,26344
brx_port_revb,timed_endpoints,21342
brx_port_revb,wire_length_um,148588
brx_port_revb_eco2,bench_symbols_per_cycle,8
brx_port_revb_eco2,cell_area_um2,4598.81
brx_port_revb_eco2,core_area_um2,12307.4
brx_port_revb_eco2,die_area_um2,12571.2
brx_port_revb_eco2,excepted_endpoints,8
brx_port_revb_eco2,exceptions,6
brx_port_revb_eco2,hold_slack_ns,0.010544
brx_port_revb_eco2,period_ns,1
brx_port_revb_eco2,power_mw,33.8358
brx_port_revb_eco2,setup_slack_ns,0.028388
brx_port_revb_eco2,synth_cells,26308
brx_port_revb_eco2,timed_endpoints,21342
brx_port_revb_eco2,wire_length_um,146980
brx_revb,bench_symbols_per_cycle,8
brx_revb,cell_area_um2,7080.82
brx_revb,core_area_um2,119248
brx_revb,die_area_um2,120373
brx_revb,excepted_endpoints,438
brx_revb,exceptions,18
brx_revb,hold_slack_ns,0.007202
brx_revb,max_delays_ns,1
brx_revb,period_ns,1
brx_revb,power_mw,286.482
brx_revb,setup_slack_ns,0.037703
brx_revb,synth_cells,27212
brx_revb,timed_endpoints,54108
brx_revb,wire_length_um,571589
brx_revb_eco1,bench_symbols_per_cycle,8
brx_revb_eco1,cell_area_um2,7096.19
brx_revb_eco1,core_area_um2,119248
brx_revb_eco1,die_area_um2,120373
brx_revb_eco1,excepted_endpoints,438
brx_revb_eco1,exceptions,18
brx_revb_eco1,hold_slack_ns,0.008636
brx_revb_eco1,max_delays_ns,1
brx_revb_eco1,period_ns,1
brx_revb_eco1,power_mw,285.907
brx_revb_eco1,setup_slack_ns,0.036257
brx_revb_eco1,synth_cells,27126
brx_revb_eco1,timed_endpoints,54108
brx_revb_eco1,wire_length_um,573481
brx_revb_eco2,bench_symbols_per_cycle,8
brx_revb_eco2,cell_area_um2,7096.19
brx_revb_eco2,core_area_um2,119248
brx_revb_eco2,die_area_um2,120373
brx_revb_eco2,excepted_endpoints,438
brx_revb_eco2,exceptions,18
brx_revb_eco2,hold_slack_ns,0.008636
brx_revb_eco2,max_delays_ns,1
brx_revb_eco2,period_ns,1
brx_revb_eco2,power_mw,286.351
brx_revb_eco2,setup_slack_ns,0.036257
brx_revb_eco2,synth_cells,27126
brx_revb_eco2,timed_endpoints,54108
brx_revb_eco2,wire_length_um,573481
