run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001_tile_first_placement,txe_tile,placement,56.0,0.0,-11.2,-,-,1216.0,6876,outline from measured area; hold with ideal clocks
002_tile_check_faults,txe_tile,placement checks,56.0,0.0,-11.2,-,-,1216.0,6876,each check failed once on a damaged copy
003_sdc_early_signoff,txe_tile txe_top,early sign-off,-,-,-,-,-,-,-,sdc passes with port entries in the configurations
004_tile_rtl_update,txe_tile,placement,55.0,0.0,-10.0,-,-,1217.8,6895,later tile RTL (1801 flops and an LVT clock gate); all tile checks and early sign-off pass
005_tile_clock_tree,txe_tile,clock tree,34.2,0.0,10.0,-,-,1359.2,-,hold margin 10 ps padded 1082 ends with 1290 buffers; 60% utilization; margin cut to 5 ps
006_tile_route,txe_tile,final,44.5,0.0,4.8,0,0,1327.2,8133,hold margin 5 ps at the tree only; layer adjustments from the congestion; ECO found nothing; views written
007_tile_first_signoff,txe_tile,sign-off,49.8,0.0,4.9,-,0,1327.2,8133,layout timing decks and logic pass; coverage 86.7% branches and mutants 20 of 30 fail on the bench; record written
008_model_comparison,txe_tile txe_top,model comparison,-,-,-,-,-,-,-,views against flat slack at SS TT FF within 0.5 ps (tile) and 2.7 ps (top); resets' latency-free bounds lifted on both sides
100_top_outline,txe_top,floorplan,-,-,-,-,-,3823.8,15706,die 270.54 x 180.36 um from measured areas; banks fill the core height
101_top_first_placement,txe_top,placement,-21.2,-53.3,-1.2,0.0997,-,3710.9,20904,tile view from its placed database; 51.8% placed; receive pins east; SRAM clock lead before the tree
102_top_check_faults,txe_top,placement checks,-21.2,-53.3,-1.2,-,-,3710.9,20904,each of four injected faults failed the floorplan check
103_top_clock_tree,txe_top,clock tree,-37.8,-1044.3,-3.2,-,-,-,-,SRAM lead set at FF against the earliest driver through a BUFx12f; chains ordered by clock leaf; 314 hold cells; 328.6 ps insertion and 82.3 ps skew at SS
104_top_route,txe_top,route,-23.0,-641.9,5.3,20,0,-,-,electrical repair only on failing limits; full reroute after repair; tree evened out on global routes; S1 and S2 abut; 2255 hold cells at global route
105_top_scan_order_fault,txe_top,sign-off,-24.3,-554.2,7.2,-,-,4001.8,24447,clock-order step moved a shared repair buffer and its loads to the new chain end; equiv and gatesim failed; end buffer now feeds the port alone
106_top_skew_and_grid,txe_top,final,-17.1,-165.0,5.9,32,0,3972.5,23619,horizontal layers keep back less; SRAM pins within 80 ps of the latest register; scan output buffers without brackets; port buffers kept; M5 2.7 and M7 10.8 um; flow drop 1.73 to 0.83%
107_top_signoff,txe_top,sign-off,-2.7,-7.2,5.6,32,0,3972.5,23619,25 checks pass; slack fails on the receive path; structure crossings levels and record are configuration or other levels; drop 1.19%; 81.75 mW
010_tile_signoff_pass,txe_tile,sign-off,49.8,0.0,4.9,0,0,1327.2,8133,SIGNOFF PASS on commit ebcfa64; 27 checks pass
108_tool_hooks,txe_tile,final,44.5,0.0,4.8,0,0,1327.2,8133,router options and messages moved into the hooks; tile rerun from the clock tree gives the same DEF netlist and views by MD5
109_top_receive_clock,txe_top,final,7.2,0.0,4.8,27,0,3880.1,22440,constraints read again on extracted wires; six receive leaves 23 to 25 ps after the mean at SS; ECO hold repair only under 5 ps; OpenROAD reads +17.0 setup and +3.8 hold
110_top_signoff_pass,txe_top,sign-off,14.7,0.0,3.2,27,0,3880.1,22440,SIGNOFF PASS with 29 checks after a first run that failed only record; figures recorded; own checks pass but flat-timing (-7.6 ps inside the tiles on the coupled parasitics); 81.62 mW; drop 1.19%
011_tile_signoff_rerun,txe_tile,sign-off,49.8,0.0,4.9,0,0,1327.2,8133,SIGNOFF PASS with 26 checks on the extended top bench; routed DEF identical to run 010; ring reset sweep figures recorded again
111_top_reset_and_lockup,txe_top,final,20.9,0.0,5.1,19,-,3910.6,22672,reset synchronizers assert synchronously; lock-up latches on ring_out and scan_out; abutment check tolerates 3.9 ns early and 5.1 ns late (157 ps late before)
112_top_signoff_second_review,txe_top,sign-off,25.7,0.0,3.5,19,0,3910.6,22672,SIGNOFF PASS with 29 checks and --record; own checks all pass; flat timing on sign-off's parasitics +29.3 ps at SS; summed drop 1.33%
113_clean_checkout_signoff,both,sign-off,25.7,0.0,3.5,19,0,3910.6,22672,make signoff in a fresh clone of b70a7d7: both levels SIGNOFF PASS with record passing; all own checks pass; DEFs identical to runs 011 and 112
114_outline_frozen,both,sign-off,25.7,0.0,3.5,19,0,3910.6,22672,outline fixed in both floorplans; make signoff in a fresh clone of 2e5b6b2: both levels SIGNOFF PASS with the die_area_um2 goals; DEFs identical to those of the derived outline; all own checks pass
115_drc_draws,both,drc,-,-,-,-,0,-,-,drc with seeds 2 and 3 at both levels on run 114's GDS: 0 violations; tile whole in every draw; top 183 of 532 windows over three draws
116_release_candidate,both,sign-off,25.7,0.0,3.5,19,0,3910.6,22672,make signoff and make handoff in a fresh clone of a18f842 with the new bench: both levels SIGNOFF PASS; --release passes at both levels; all own checks and test-own-checks pass; views identical to run 114; mutants 28 of 30
117_release,both,sign-off,25.7,0.0,3.5,19,0,3910.6,22672,release 1.0 (e0bb3e6) from a clean checkout: make signoff SIGNOFF PASS at both levels with goals and record; --release passes at both levels; make handoff with its check; test-own-checks and test-check-handoff pass; branches 234 of 234; views identical to runs 114 and 116
118_drc_coverage,txe_top,drc,-,-,-,-,0,-,-,top drc with seeds 4 to 24 on run 117's GDS: 0 violations in every draw; 417 of 532 windows drawn over 24 draws; the other 115 checked by the kit's deck on a wider clip (make drc-stand-in) and listed in signoff/pending
119_shift_models,both,views,-,-,-,-,-,-,-,shift-mode Liberty models of both levels; clock arcs compared with flat timing; top minimum period of clk 24 ps short until the view took the tile's value; data arcs within 0.47 ps (tile) and 2.22 ps (top)
120_bench_weaknesses,txe_top,bench,-,-,-,-,-,-,-,reset_load (23 reset points of a LOAD) and interlock_saturation (make bench-long) tests; output queue turn rule given in full and checked; core reset paths +45.1 ps setup at SS and +20.3 ps hold at FF flat
121_release_1_0_1,both,sign-off,25.7,0.0,3.5,19,0,3910.6,22672,release 1.0.1 (3c0fa10) from a clean checkout: make signoff SIGNOFF PASS at both levels with every own check (compare-models of both modes with clock arcs and bench-long among them); --release passes at both levels; make handoff with its check over six Liberty models; views identical to run 117 but the top's minimum period of clk
122_grade_first_placement,both,placement,38.6,0.0,7.2,-,-,4030.3,22361,1.0 GHz grade: slack by path group of release 1.0.1 and the grade's first placement; no group misses (tile +42.6 ps with LVT alone); lever 1 alone
123_grade_signoff,both,sign-off,22.4,0.0,4.2,8,0,4030.3,22361,1.0 GHz grade in the working checkout: SLVT for setup repair only after the first build swapped 755 tile cells in electrical repair; SIGNOFF PASS at both levels with --record
124_release_1_1,both,sign-off,22.4,0.0,4.2,8,0,4030.3,22361,release 1.1 (e6ab956) from a clean checkout: make signoff GRADE=1ghz SIGNOFF PASS at both grade levels with every own check; --release passes at both; make handoff GRADE=1ghz with its check; make signoff of release 1.0.1 on the same checkout SIGNOFF PASS with views identical to run 121
125_grade_drc_coverage,txe_top_1ghz,drc,-,-,-,-,0,-,-,grade top drc with seeds 2 to 24 on run 123's GDS: 0 violations in every draw; 406 of 532 windows drawn over 24 draws; the other 126 checked by the kit's deck on a wider clip (make drc-stand-in GRADE=1ghz): 99 clean and 27 with only the latch-up rule; 3 of those cleared on a 31 um wider clip; listed in signoff/pending
126_credit_clamp_eco_release_1_0_1,txe_top_eco1,eco sign-off,25.7,0.0,3.6,-,0,3912.4,22687,credit clamp ECO on release 1.0.1's final database: 15 gates on filler sites; 32 touched nets and 4 neighbours rerouted; router and timing clean; SIGNOFF PASS with --record; base netlist differs from the patched RTL at exactly the 60 listed registers
127_credit_clamp_eco_release_1_1,txe_top_1ghz_eco1,eco sign-off,23.1,0.0,4.2,-,0,4032.1,22376,credit clamp ECO on release 1.1's final database: the same 15 gates; 32 touched nets and 6 neighbours rerouted; router and timing clean; SIGNOFF PASS with --record
128_release_1_2,both,sign-off,23.1,0.0,3.6,-,0,-,-,release 1.2 from a clean checkout (bases at 6ad4f2a; ECOs at 8938040 and 6e772b7): make signoff of both bases SIGNOFF PASS with every own check and 29 views identical to runs 121 and 124; make signoff-eco of both grades SIGNOFF PASS with every own check but eco-drc; --release passes at both ECOs; hand-off of all four with checks; every changed window of the 1.0.1 ECO clean by sign-off or the kit's deck; latch-up rule unsettled in two changed windows of the 1.1 ECO (signoff/pending eco-drc)
129_revision_b_tile,txe_tile_revb,final,39.8,0.0,5.3,2,0,1333.5,8158,revision B tile: 14 spare groups (182 cells) placed after global placement by a greedy cover to 10 um; tie nets dont_touch after the tree's repair gave the first build's spare flops 45 tie cells; every kind within 12.53 um (limit 13); utilization 58.8%; LEF identical to release 1.0.1's; scan-chains lef-pins utilization and spare-figures pass; sign-off in runs/132
130_revision_b_top,txe_top_revb,final,15.7,0.0,5.1,27,0,4090.8,24671,revision B top: 122 spare groups (1586 cells); first clock tree stage stopped at ODB-0362 on a spare buffer; 381 flop tie cells fixed by dont_touch tie nets; first cover of 127 groups stopped the global route at GRT-0116 by tiles 4 and 5; overflow 27 (19 for release 1.0.1); every kind within 12.00 um; utilization 53.1%; abstract identical; scan-chains edge-pins lef-pins utilization and spare-figures pass; sign-off in runs/132
131_metal_only_clamp,txe_top_revb_eco2,eco,15.4,0.0,4.9,-,0,4090.8,24671,metal-only credit clamp on revision B's final database: 21 spares in 7 groups with 2 B2 pins left tied; dont_touch cleared on the 21 alone; 684 clock nets held and unchanged; 48 nets rerouted and no neighbour moved; M1 to M7 and V1 to V6 changed (eco1's 13 wiring and via masks) and no cell layer; returned credit 195.3 to 121.6 ps; same DEF on a second run; sign-off in runs/132
132_release_1_3,both,sign-off,22.8,0.0,4.5,-,0,-,-,"release 1.3 from clean checkouts: make signoff REV=b SIGNOFF PASS at txe_tile_revb and, after the power record was taken again, txe_top_revb, every own check; make signoff-eco REV=b SIGNOFF PASS at txe_top_revb_eco2 with base_layers kept, 0 cells changed, 48 nets rerouted, every own check after two fixes; --release passes at all three; make signoff of release 1.0.1 SIGNOFF PASS with 29 views identical to run 128; revision B top DRC: 215 windows drawn without a marker, 317 by the stand-in; latch-up script cleared the ten unsettled windows of releases 1.0.1 to 1.2"
133_wide_memory_top,txe_top_wide,final,7.0,0.0,5.1,6,0,3992.6,23632,"wide-memory derivative top: two fakeram7_256x256 a bank back to back on the centre line, data registers in channel regions and C1 registers in the spine; six faults found by checks and stopped stages (regions lost at the scan swap, bench copy missing, pins one track off release 1.0.1's, spares out of reach, whole-design repair_design stopping the global route, instruction port hold in flat timing); trial route 18 tracks none in pin channels, 0 markers; ready decision +182.4 ps at placement against revision B's +118.0; every kind of spare within 12.27 um; lef-pins equal to release 1.0.1"
134_release_1_4,both,sign-off,11.8,0.0,3.5,-,0,-,-,"release 1.4 from a clean checkout: make signoff MEM=wide SIGNOFF PASS at txe_tile_revb and txe_top_wide with every own check on the second run (the first failed flat timing by 0.5 ps of hold); --release passes at both; make signoff of release 1.0.1 SIGNOFF PASS with every own check; views of releases 1.0.1, 1.1, both 1.2 tops, revision B and the metal-only clamp identical to a clean build of release 1.3's commit, 151 of 151 files; hand-off of the derivative built and checked; mutant survivors proved on the derivative's RTL"
135_drc_revb_and_wide,both,drc,-,-,-,-,0,-,-,"DRC: the stand-in's M4.S.2 and M4.W.5 markers on revision B's SRAM pin edge come from its drawing of the LEF pin shapes, placed by the inverse of each SRAM's placement, and from the abstract's own 24 nm pin-to-stripe space; seeds 5, 6 and 10 of revision B drew (15, 0), (15, 4) and (15, 5) without a marker, 268 of 532 windows drawn; derivative: sign-off's draw 107 windows clean, the stand-in reached 397 of the other 425 (324 clean, 68 latch-up only, 44 of them cleared by the latch-up script, 5 on W1's pin edge), 28 inside the tiles not reached; the 9 undrawn windows of the final ECO change clean"
136_scan_enable_feedthrough,all tops,sign-off,25.7,0.0,3.5,-,0,-,-,"scan_en to scan_en_out timed in the shift constraints (4 ns in and out, 2 ns left): layout stages keep the port held, since any change to the constraints they read changed the repairs after the tree; SIGNOFF PASS at all seven tops and three tiles; feedthrough 692 to 1037 ps at SS, slack +931 ps or more; shift models' arc within 2.0 ps of flat; first round failed electrical port_buffers on scan_en at txe_top_1ghz, fixed by a port buffer in the ECO stage on 1.1, 1.2 at 1.0 GHz and 1.4; other layouts byte-identical to the commit before; changed undrawn windows clean in make release-drc; figures of release 1.0.1"
