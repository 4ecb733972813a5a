run,date,commit,level,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,cells
brx_port_first_route,2026-12-25,f9ea6c9,brx_port,sign-off,18.5,0,11.7,0,0,4533.2,29860
brx_port_sram_clock,2026-12-25,7e87357,brx_port,sign-off,37.0,0,10.1,0,0,4549.9,29636
