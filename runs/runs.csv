run,date,commit,level,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,cells
brx_port_first_route,2026-12-25,f9ea6c9,brx_port,sign-off,18.5,0,11.7,0,0,4533.2,29860
brx_port_sram_clock,2026-12-25,7e87357,brx_port,sign-off,37.0,0,10.1,0,0,4549.9,29636
brx_placement,2026-12-25,f9ea6c9,brx,global route,-260.2,-8317.9,,18434,,6723.5,35188
brx_clock,2026-12-25,f9ea6c9,brx,clock tree,34.1,0,-15.0,,,7751.9,44354
brx_first_route,2026-12-25,f9ea6c9,brx,ECO,-90.5,-1894.9,-63.9,339172,673864,7875.1,45850
brx_grant_push,2026-12-25,f3b22f6,brx,ECO,-72.5,-72.5,8.5,1477,0,,
brx_revb_route,2026-12-25,f3b22f6,brx_revb,route,3.8,0,6.9,2012,30655,,
brx_route_repair,2026-12-25,f3b22f6,brx,ECO,0.3,0,6.5,991,0,,
brx_eco_stages,2026-12-25,f3b22f6,brx,ECO,-219.8,,0.6,,1037,,
brx_signoff,2026-12-25,ba773dd,brx,sign-off,-237.9,-5354,5.2,,1297,9094.7,58698
brx_eco_rounds,2026-12-25,ed492be,brx,ECO,4.3,0,5.1,1636,0,,
brx_eco_rounds,2026-12-25,512af25,brx,sign-off,3.9,0,5.9,1636,4959,7520.0,41155
brx_eco_rounds,2026-12-25,ac9e4b5,brx_revb,ECO,-51.0,,-61.8,1579,31967,,
brx_closure,2026-12-25,99e27ce,brx,route,,,,821,7558,,
brx_closure,2026-12-25,99e27ce,brx_revb,ECO,17.3,0,6.2,1180,0,,
brx_closure,2026-12-25,b4ca0f9,brx,route,,,,736,6827,,
brx_closure,2026-12-25,b4ca0f9,brx_revb,ECO,-303.2,,,919,0,,
brx_closure,2026-12-25,df6579e,brx,ECO,-311.0,,8.4,791,0,,
brx_closure,2026-12-25,df6579e,brx_revb,ECO,22.0,0,5.8,1645,0,,
brx_closure,2026-12-25,89b1f37,brx,route,,,,1135,10821,,
brx_closure,2026-12-25,88efdfb,brx,route,,,,1328,6987,,
brx_closure,2026-12-25,88efdfb,brx_revb,ECO,29.9,0,9.1,917,0,,
brx_closure,2026-12-25,2605251,brx,route,,,,1621,8514,,
brx_closure,2026-12-25,2605251,brx_revb,ECO,27.4,0,7.9,791,0,,
brx_closure,2026-12-25,c0127ce,brx,sign-off,-280.2,,2.9,791,0,7601.7,
brx_closure,2026-12-25,c0127ce,brx_revb,sign-off,23.6,0,5.6,1645,0,7615.8,
brx_release,2026-12-25,f713ad0,brx_port,sign-off,37.0,0,10.1,0,0,4549.9,29636
brx_release,2026-12-25,f713ad0,brx_port_revb,sign-off,31.9,0,10.6,0,0,4531.6,29561
brx_release,2026-12-25,f713ad0,brx,sign-off,-280.2,-3208.2,2.9,791,0,7601.7,42332
brx_release,2026-12-25,f713ad0,brx_revb,sign-off,23.6,0,5.6,1645,0,7615.8,41603
brx_grid_straps,2026-12-25,89c4b45,brx_revb,sign-off,-11.9,-11.9,-3.9,708,0,7758.0,43648
brx_grid_straps,2026-12-25,89c4b45,brx,sign-off (partial),14.2,0,3.6,976,,,
brx_release_1_1,2026-12-26,fe24911,brx_port,sign-off,37.0,0,10.1,0,0,4549.9,29636
brx_release_1_1,2026-12-26,fe24911,brx_port_revb,sign-off,31.9,0,10.6,0,0,4531.6,29561
brx_release_1_1,2026-12-26,fe24911,brx,sign-off,14.6,0,6.6,976,0,7517.1,41053
brx_release_1_1,2026-12-26,fe24911,brx_revb,sign-off,13.9,0,9.0,708,0,7760.2,43673
brx_data_flow,2026-12-26,f89f215,brx,sign-off (partial),39.8,0,11.9,195,,,
brx_data_flow,2026-12-26,f89f215,brx_revb,sign-off (partial),40.5,0,8.1,288,,,
brx_data_flow,2026-12-26,27536b3,brx,sign-off (partial),43.1,0,11.9,195,,,
brx_data_flow,2026-12-26,27536b3,brx_revb,sign-off (partial),39.8,0,5.1,288,,,
brx_release_1_2,2026-12-26,c4ea69f,brx_port,sign-off,37.0,0,10.1,0,0,4549.9,29636
brx_release_1_2,2026-12-26,c4ea69f,brx_port_revb,sign-off,31.9,0,10.6,0,0,4531.6,29561
brx_release_1_2,2026-12-26,c4ea69f,brx,sign-off,43.1,0,11.9,195,0,7102.8,37472
brx_release_1_2,2026-12-26,c4ea69f,brx_revb,sign-off,39.8,0,5.1,288,0,6977.6,35713
brx_release_1_3,2026-12-26,a3b3076,brx_port,sign-off,37.4,0,10.1,0,0,4614.7,30217
brx_release_1_3,2026-12-26,a3b3076,brx_port_revb,sign-off,28.4,0,10.5,0,0,4598.8,30152
brx_release_1_3,2026-12-26,a3b3076,brx,sign-off,36.6,0,11.7,70,0,7232.8,39222
brx_release_1_3,2026-12-26,a3b3076,brx_revb,sign-off,36.3,0,8.6,491,0,7096.2,36703
brx_eco1_record,2026-12-27,939471c,brx_eco1,sign-off,37.2,0,11.7,0,0,7232.8,39222
brx_eco1_record,2026-12-27,939471c,brx_revb_eco1,sign-off,36.3,0,8.6,0,0,7096.2,36703
brx_release_1_4,2026-12-27,28ff912,brx_port,sign-off,37.4,0,10.1,0,0,4614.7,30217
brx_release_1_4,2026-12-27,28ff912,brx_port_revb,sign-off,28.4,0,10.5,0,0,4598.8,30152
brx_release_1_4,2026-12-27,28ff912,brx,sign-off,36.6,0,11.7,70,0,7232.8,39222
brx_release_1_4,2026-12-27,28ff912,brx_revb,sign-off,36.3,0,8.6,491,0,7096.2,36703
brx_release_1_4,2026-12-27,28ff912,brx_eco1,sign-off,37.2,0,11.7,0,0,7232.8,39222
brx_release_1_4,2026-12-27,28ff912,brx_revb_eco1,sign-off,36.3,0,8.6,0,0,7096.2,36703
brx_eco2_record,2026-12-27,87761a0,brx_port_eco2,sign-off,37.4,0,10.1,0,0,4614.7,30217
brx_eco2_record,2026-12-27,87761a0,brx_port_revb_eco2,sign-off,28.4,0,10.5,0,0,4598.8,30152
brx_eco2_record,2026-12-27,87761a0,brx_eco2,sign-off,37.2,0,11.7,0,0,7232.8,39222
brx_eco2_record,2026-12-27,87761a0,brx_revb_eco2,sign-off,36.3,0,8.6,0,0,7096.2,36703
brx_release_1_5,2026-12-27,ea0d967,brx_port,sign-off,37.4,0,10.1,0,0,4614.7,30217
brx_release_1_5,2026-12-27,ea0d967,brx_port_revb,sign-off,28.4,0,10.5,0,0,4598.8,30152
brx_release_1_5,2026-12-27,ea0d967,brx,sign-off,36.6,0,11.7,70,0,7232.8,39222
brx_release_1_5,2026-12-27,ea0d967,brx_revb,sign-off,36.3,0,8.6,491,0,7096.2,36703
brx_release_1_5,2026-12-27,ea0d967,brx_eco1,sign-off,37.2,0,11.7,0,0,7232.8,39222
brx_release_1_5,2026-12-27,ea0d967,brx_revb_eco1,sign-off,36.3,0,8.6,0,0,7096.2,36703
brx_release_1_5,2026-12-27,ea0d967,brx_port_eco2,sign-off,37.4,0,10.1,0,0,4614.7,30217
brx_release_1_5,2026-12-27,ea0d967,brx_port_revb_eco2,sign-off,28.4,0,10.5,0,0,4598.8,30152
brx_release_1_5_repeat,2026-12-27,489f2b7,brx_eco2,sign-off,37.2,0,11.7,0,0,7232.8,39222
brx_release_1_5_repeat,2026-12-27,489f2b7,brx_revb_eco2,sign-off,36.3,0,8.6,0,0,7096.2,36703
brx_release_1_6_first,2026-12-27,0688fe1,brx_port,sign-off (slack),33.9,0,10.4,0,,4577.1,29863
brx_release_1_6_first,2026-12-27,0688fe1,brx_port_revb,sign-off (slack),30.9,0,10.2,0,,4573.3,29794
brx_release_1_6_first,2026-12-27,0688fe1,brx,sign-off (slack),71.3,0,9.5,56,,,
brx_release_1_6_first,2026-12-27,0688fe1,brx_revb,sign-off (slack; slew failed),29.4,0,11.9,18,,,
brx_release_1_6,2026-12-27,b2d3453,brx_port,sign-off,18.7,0,10.3,0,0,4539.8,29519
brx_release_1_6,2026-12-27,b2d3453,brx_port_revb,sign-off,20.5,0,11.9,0,0,4575.3,29920
brx_release_1_6,2026-12-27,b2d3453,brx,sign-off,30.3,0,12.1,395,0,7166.3,38408
brx_release_1_6,2026-12-27,b2d3453,brx_revb,sign-off,36.8,0,6.2,556,0,7080.7,37081
brx_release_1_6_skew,2026-12-28,6a7f18d,brx,sign-off,29.4,0,12.1,395,0,7163.2,38401
brx_release_1_6_skew,2026-12-28,6a7f18d,brx_revb,sign-off,37.7,0,7.2,556,0,7080.8,37072
