run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001_tile_first_placement,txe_tile,placement,56.0,0.0,-11.2,-,-,1216.0,6876,outline from measured area; hold with ideal clocks
002_tile_check_faults,txe_tile,placement checks,56.0,0.0,-11.2,-,-,1216.0,6876,each check failed once on a damaged copy
003_sdc_early_signoff,txe_tile txe_top,early sign-off,-,-,-,-,-,-,-,sdc passes with port entries in the configurations
004_tile_rtl_update,txe_tile,placement,55.0,0.0,-10.0,-,-,1217.8,6895,later tile RTL (1801 flops and an LVT clock gate); all tile checks and early sign-off pass
100_top_outline,txe_top,floorplan,-,-,-,-,-,3823.8,15706,die 270.54 x 180.36 um from measured areas; banks fill the core height
101_top_first_placement,txe_top,placement,-21.2,-53.3,-1.2,0.0997,-,3710.9,20904,tile view from its placed database; 51.8% placed; receive pins east; SRAM clock lead before the tree
102_top_check_faults,txe_top,placement checks,-21.2,-53.3,-1.2,-,-,3710.9,20904,each of four injected faults failed the floorplan check
