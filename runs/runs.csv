run,design,rtl,stage,cells,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record
tile_synth_1,csi_tile,297905b,synthesis,61237,7316.2,,,,,,,tile_place_scan_enable.rst
tile_place_1,csi_tile,297905b,place,70685,8482.9,64.5,-1328.6,-2977867.3,,,,tile_place_scan_enable.rst
tile_place_2,csi_tile,297905b,place,71443,8491.6,64.5,-421.3,-498612.5,,,,tile_place_scan_enable.rst
tile_place_3,csi_tile,297905b,place,71513,8499.5,64.6,-423.5,-127008.6,,,,tile_place_scan_enable.rst
tile_synth_2,csi_tile,c489953,synthesis,55356,6706.2,,,,,,,tile_place_c489953.rst
tile_place_4,csi_tile,c489953,place,65661,7856.7,65.1,-452.5,-156159.1,,,,tile_place_c489953.rst
tile_place_5,csi_tile,c489953,place,65661,7856.7,65.1,-452.5,-156159.1,,,,tile_place_c489953.rst
floorplan_check_1,csi_tile,c489953,check,65661,7856.7,65.1,,,,,,floorplan_check_moved_pin.rst
tile_synth_3,csi_tile,6978b64,synthesis,55701,6836.4,,,,,,,tile_place_6978b64.rst
tile_place_6,csi_tile,6978b64,place,58499,7436.9,60.2,-350.2,-39653.9,,,,tile_place_6978b64.rst
tile_synth_4,csi_tile,a5acc98,synthesis,42545,5243.6,,,,,,,tile_timing_9b597c1.rst
tile_place_7,csi_tile,a5acc98,place,45762,5803.4,61.3,-279.4,-32865.3,,,,tile_timing_9b597c1.rst
tile_synth_5,csi_tile,72b98ac,synthesis,40237,5000.9,,,,,,,tile_timing_9b597c1.rst
tile_place_8,csi_tile,72b98ac,place,40236,5310.0,58.5,-121.1,-2912.8,,,,tile_timing_9b597c1.rst
tile_place_9,csi_tile,72b98ac,place,40238,5317.3,58.6,-34.6,-732.4,,,,tile_timing_9b597c1.rst
tile_synth_6,csi_tile,bd4d469,synthesis,40363,5013.2,,,,,,,tile_timing_9b597c1.rst
tile_place_10,csi_tile,bd4d469,place,40032,5297.4,58.3,-26.5,-844.8,,,,tile_timing_9b597c1.rst
tile_synth_7,csi_tile,9b597c1,synthesis,40442,5031.7,,,,,,,tile_timing_9b597c1.rst
tile_place_11,csi_tile,9b597c1,place,40120,5318.8,58.3,-15.4,-115.0,,,,tile_timing_9b597c1.rst
top_place_1,csi_top,606428a,global place,,,,,,,,,top_place_trial.rst
top_synth_1,csi_top,0e9a672,synthesis,23251,3118.2,,,,,,,top_place_trial.rst
top_place_2,csi_top,0e9a672,place,24986,3272.5,67.3,-582.3,-65940.9,,,,top_place_trial.rst
top_route_1,csi_top,0e9a672,global route,24986,3272.5,67.3,-636.0,-86601.4,,0,,top_place_trial.rst
top_synth_2,csi_top,a533418,synthesis,23705,3186.1,,,,,,,top_place_trial.rst
top_place_3,csi_top,a533418,place,23881,3218.2,67.4,-161.5,-1019.9,,,,top_place_trial.rst
top_route_2,csi_top,a533418,global route,23881,3218.2,67.4,-151.5,-6463.8,,0,,top_place_trial.rst
top_synth_3,csi_top,35c006a,synthesis,23751,3180.3,,,,,,,top_place_trial.rst
top_place_4,csi_top,35c006a,place,24443,3256.3,67.4,-413.8,-42381.7,,,,top_place_trial.rst
top_route_3,csi_top,35c006a,global route,24443,3256.3,67.4,-500.9,-54038.4,,0,,top_place_trial.rst
top_synth_4,csi_top,325f439,synthesis,23736,,,,,,,,top_place_325f439.rst
top_place_5,csi_top,325f439,place,23820,3202.2,,-56.2,-922.4,,,,top_place_325f439.rst
top_route_4,csi_top,325f439,global route,23820,3202.2,,-144.9,-5014.1,,0,,top_place_325f439.rst
top_synth_5,csi_top,45e51e1,synthesis,22000,2979.9,,,,,,,top_place_ebe53d0.rst
top_place_6,csi_top,45e51e1,place,22741,3427.4,,-70.8,-1411.9,,,,top_place_ebe53d0.rst
top_route_5,csi_top,45e51e1,global route,22741,3427.4,,-100.9,-3973.6,,0,,top_place_ebe53d0.rst
top_place_7,csi_top,45e51e1,place,23448,3489.6,,-132.4,-3776.3,,,,top_place_ebe53d0.rst
top_place_8,csi_top,45e51e1,place,23485,3493.2,,-122.5,-4646.7,,,,top_cts_15e04e5.rst
top_cts_1,csi_top,45e51e1,clock tree,26836,3896.0,65.7,-107.5,-3403.2,-9.8,,,top_cts_15e04e5.rst
tile_place_12,csi_tile,9b597c1,place,40120,5318.8,58.3,-15.4,-115.0,,,,tile_route_22e1c05.rst
tile_cts_1,csi_tile,9b597c1,clock tree,44707,5761.4,63.1,9.0,0.0,20.0,,,tile_route_22e1c05.rst
tile_cts_2,csi_tile,9b597c1,clock tree,43031,5639.3,61.8,8.9,0.0,9.7,,,tile_route_22e1c05.rst
tile_route_1,csi_tile,9b597c1,global route,43531,5685.4,62.3,-21.2,-1194.5,9.9,0,,tile_route_22e1c05.rst
tile_cts_3,csi_tile,9b597c1,clock tree,42537,5600.0,61.3,9.3,0.0,9.8,,,tile_route_22e1c05.rst
tile_route_2,csi_tile,9b597c1,detailed route,42946,5637.8,61.7,20.4,0.0,7.0,0,0,tile_route_22e1c05.rst
top_route_6,csi_top,45e51e1,global route,,,,-197.1,-11691.1,-61.1,2,,top_route_65b5f77.rst
tile_signoff_2,csi_tile,dff168a,sign-off,42946,5637.8,61.7,21.0,0.0,7.0,0,0,tile_signoff_dff168a.rst
top_route_7,csi_top,45e51e1,detailed route (stopped),,,,,,,2,203,top_droute_851f6ef.rst
top_place_9,csi_top,dff168a,place,23506,3466.9,,-273.6,-8731.9,,,,top_clock_2ed1d8f.rst
top_cts_2,csi_top,dff168a,clock tree,25588,3734.0,65.5,-293.9,-14317.1,-10.7,,,top_clock_2ed1d8f.rst
top_route_8,csi_top,dff168a,global route,,,,-88.6,-1387.5,-50.4,2,,top_clock_2ed1d8f.rst
top_route_9,csi_top,dff168a,detailed route,25875,3776.4,65.6,-104.7,-887.8,-52.2,,246,top_clock_2ed1d8f.rst
top_place_10,csi_top,f00255d,place,23417,3459.4,,-168.2,-8073.0,,,,top_floorplan_a8edaa8.rst
top_cts_3,csi_top,f00255d,clock tree,,,,-178.6,-18983.7,1.8,,,top_floorplan_a8edaa8.rst
top_route_10,csi_top,f00255d,global route,,,,-122.0,-2370.3,-34.8,0,,top_floorplan_a8edaa8.rst
top_repair_1,csi_top,f00255d,hold repair and global route,,,,-65.3,-2009.5,-1.9,9,,top_floorplan_a8edaa8.rst
top_route_11,csi_top,f00255d,detailed route,28109,4118.2,65.8,-64.7,-1772.7,-3.7,,347,top_floorplan_a8edaa8.rst
top_place_11,csi_top,f00255d,place,23974,3516.4,,-370.2,-8770.9,,,,top_spread_e8bcf9b.rst
top_cts_4,csi_top,f00255d,clock tree,,,,-381.9,-18122.6,4.8,,,top_spread_e8bcf9b.rst
top_route_12,csi_top,f00255d,global route,,,,-82.2,-1800.7,-25.1,0,,top_spread_e8bcf9b.rst
top_repair_2,csi_top,f00255d,hold repair and global route,,,,-90.3,-1874.4,-16.9,0,,top_spread_e8bcf9b.rst
top_route_13,csi_top,f00255d,detailed route,,,,-67.8,-1189.3,-14.2,,0,top_spread_e8bcf9b.rst
top_eco_2,csi_top,f00255d,ECO and detailed route,28096,4158.6,65.9,-79.7,-546.9,8.4,,0,top_spread_e8bcf9b.rst
top_place_12,csi_top,f00255d,place,23543,3468.5,,-10.8,-27.4,,,,top_quant_df9dad3.rst
top_cts_5,csi_top,f00255d,clock tree,,,,-123.7,-1248.3,4.7,,,top_quant_df9dad3.rst
top_route_14,csi_top,f00255d,global route,,,,-56.4,-986.9,-39.0,0,,top_quant_df9dad3.rst
top_repair_3,csi_top,f00255d,hold repair and global route,,,,-58.9,-636.1,-57.3,0,,top_quant_df9dad3.rst
top_route_15,csi_top,f00255d,detailed route,,,,-52.4,,-41.9,,0,top_quant_df9dad3.rst
top_eco_3,csi_top,f00255d,ECO and detailed route (10 passes),,,,-1.2,-1.4,7.7,,70,top_quant_df9dad3.rst
top_eco_4,csi_top,f00255d,ECO and detailed route (18 passes),26943,4028.8,65.8,-12.0,-74.0,6.0,,0,top_quant_df9dad3.rst
top_eco_5,csi_top,f00255d,ECO with clock edits and a full global route (not the hand-off),,,,-89.7,-1346.2,-11.5,0,0,top_clock_eco_b76d3c4.rst
top_eco_6,csi_top,f00255d,ECO with clock edits (not the hand-off),,,,-60.0,-493.0,-10.1,,0,top_clock_eco_b76d3c4.rst
top_cts_6,csi_top,f00255d,clock tree with tile pin buffers and leaf moves (placement estimate),,,,-134.7,-2308.2,8.0,,,top_clock_cts_e944cd1.rst
top_route_16,csi_top,f00255d,route stage (global routes),,,,-54.9,-1157.1,-20.5,0,,top_clock_cts_e944cd1.rst
top_repair_4,csi_top,f00255d,hold repair (global routes),,,,-49.7,-874.8,3.9,0,,top_clock_cts_e944cd1.rst
top_route_17,csi_top,f00255d,detailed route (probe at SS and FF on its extraction),,,,-23.3,-46.0,27.3,,0,top_clock_cts_e944cd1.rst
top_eco_7a,csi_top,f00255d,ECO first try (skew buffers locked off the sites; final placement check failed; nothing saved),,,,,,,,29,top_clock_cts_e944cd1.rst
top_eco_7,csi_top,f00255d,ECO with useful skew at the bus register and detailed route (12 passes; three skew nets left open),26856,4028.3,65.8,-10.9,-22.9,8.7,,0,top_clock_cts_e944cd1.rst
top_fix_1,csi_top,f00255d,fix stage: the 14 nets of the skew buffers routed again,,,,,,,,0,top_clock_cts_e944cd1.rst
top_fix_2,csi_top,f00255d,fix stage again: unwired skew nets' loads connected again and the skew buffers padded apart (three nets still without wires),,,,-10.9,-22.9,8.5,,0,top_clock_cts_e944cd1.rst
top_eco_8a,csi_top,f00255d,ECO first try with bounded skew (arrivals read before the search was updated; stopped in its route),,,,,,,,,top_eco_bound_79ba192.rst
top_eco_8,csi_top,f00255d,ECO with incremental route before the skew buffers and skew within 42 ps of the mean (14 passes),,,,-10.7,,7.7,,0,top_eco_bound_79ba192.rst
top_fix_3a,csi_top,f00255d,fix stage with the swaps in the extracting session (lvs: two router stubs short in the GDS),,,,2.8,0.0,7.7,,0,top_eco_bound_79ba192.rst
top_fix_3,csi_top,f00255d,fix stage: 15 cells to SLVT on the extracted wires (routed database written before extraction),26844,4027.6,65.8,2.8,0.0,7.7,,0,top_eco_bound_79ba192.rst
top_eco_9,csi_top,f00255d,ECO as top_eco_8 with one BUFx4 at the AXI clock port (AXI mean 399.6 -> 438.9 ps at SS; 13 passes),,,,-11.6,,8.6,,0,top_eco_bound_79ba192.rst
top_fix_4,csi_top,f00255d,fix stage with the swap margin in ps: 15 cells to SLVT (sign-off setup +0.3 ps at SS and hold +8.1 ps at FF),26849,4028.0,65.8,0.3,0.0,8.1,,0,top_eco_bound_79ba192.rst
top_place_13,csi_top,f00255d,place (tile views of commit 9b31127),23595,3471.7,,-14.9,-45.5,,,,top_views_9b31127.rst
top_views_1a,csi_top,f00255d,clock tree with the tiles lined up to the registers' mean (tiles 4 to 7 ended 19 to 26 ps late; stopped in its route stage),,,,-164.1,-4824.9,5.8,,,top_views_9b31127.rst
top_cts_7,csi_top,f00255d,clock tree (placement estimate; a tile takes a buffer only while 22.5 ps early),,,,-164.1,-4824.9,5.8,,,top_views_9b31127.rst
top_route_18,csi_top,f00255d,route stage (global routes),,,,-37.1,-435.9,-16.4,0,,top_views_9b31127.rst
top_repair_5,csi_top,f00255d,hold repair (global routes),,,,-64.1,-1339.9,-12.1,0,,top_views_9b31127.rst
top_route_19,csi_top,f00255d,detailed route,,,,,,,,0,top_views_9b31127.rst
top_eco_10a,csi_top,f00255d,ECO first try (a port register group 50.4 ps after the mean; stopped in its route),,,,,,,,,top_views_9b31127.rst
top_eco_10,csi_top,f00255d,ECO with one skew stage taken back and one AXI port buffer (0 violations),,,,-5.9,-5.9,1.8,,0,top_views_9b31127.rst
top_fix_5a,csi_top,f00255d,fix stage (swap read driver pins only; 0 cells swapped),,,,-5.9,-5.9,1.8,,0,top_views_9b31127.rst
top_fix_5,csi_top,f00255d,fix stage with the capturing flops in the swap: 1 flop to SLVT (sign-off setup +6.1 ps at SS and hold +1.8 ps at FF; electrical: 16 pins over the slew limit),27116,4047.7,65.8,6.1,0.0,1.8,,0,top_views_9b31127.rst
top_fix_6,csi_top,f00255d,fix stage with slew sizing on top_eco_10: 1 driver sized (BUFx3 to BUFx6f) and 110 nets routed again and 1 cell to SLVT (sign-off setup +5.9 ps at SS and hold +0.6 ps at FF; electrical passes; one M6 spacing marker of sign-off's routing rules and 0 DRC violations),27116,4047.8,65.8,5.9,0.0,0.6,,1,top_fix_1448ea8.rst
top_cts_8,csi_top,f00255d,clock tree with the tiles lined up by pin-buffer drive (top_views_2; placement estimate),,,,-163.4,-4366.7,5.8,,,top_fix_1448ea8.rst
top_route_20,csi_top,f00255d,route stage (top_views_2; global routes),,,,-78.0,-1056.6,-13.6,0,,top_fix_1448ea8.rst
top_repair_6,csi_top,f00255d,hold repair (top_views_2; global routes),,,,-49.3,-1005.0,3.6,,,top_fix_1448ea8.rst
top_route_21,csi_top,f00255d,detailed route (top_views_2),,,,,,,,10,top_fix_1448ea8.rst
top_eco_11,csi_top,f00255d,ECO with the tiles' line-up on the extracted wires (top_views_2; stopped on GRT-0232 at the global route's end: the tile step overwrote the stage's record of every cell),,,,-45.9,,-1.6,,,top_fix_1448ea8.rst
top_eco_12,csi_top,f00255d,ECO rerun from top_route_21 with the tile step's variable renamed (top_views_2; 405 cells new or changed; tiles within -1.3 to +5.4 ps of the top registers' mean; 0 violations),,,,-45.9,,-1.6,,0,top_views2_aa6592a.rst
top_fix_7,csi_top,f00255d,fix stage with the trunk rule's spacing at 72 nm and no clock-gate swap: 1 driver sized (AND3x1 to AND3x2) and 52 nets routed again and 243 cells to SLVT (hand-off stage -13.7 ps at SS on rpt_ready into the report's data gate),,,,-13.7,-13.7,2.2,,0,top_views2_aa6592a.rst
top_fix_8,csi_top,f00255d,fix stage with the clock-gate swap: 352 cells to SLVT of them 2 clock gates (hand-off stage +0.4 ps at SS; sign-off stopped before drc: port skew 51.5 ps at SS against 50 ps and routing passes),,,,0.4,0.0,2.3,,0,top_views2_aa6592a.rst
top_skew_1,csi_top,f00255d,skew stage: bus_eco_skew_0 to SLVT (its nine port registers +51.5 to +46.1 ps after clk's mean at SS); whole sign-off OPEN with 28 passed (setup +1.3 ps at SS and hold +2.3 ps at SS and +5.8 ps at FF),27133,4042.7,65.8,1.3,0.0,2.3,,0,top_views2_aa6592a.rst
tile_synth_8,csi_tile,6a044c9,synthesis,40430,5033.7,,,,,,,layout_35bf1ca.rst
tile_place_13,csi_tile,6a044c9,place,40052,5314.6,58.2,-24.7,-299.4,,,,layout_35bf1ca.rst
tile_cts_4,csi_tile,6a044c9,clock tree,42354,5586.3,61.2,9.3,0.0,9.8,,,layout_35bf1ca.rst
tile_route_3,csi_tile,6a044c9,global route,42478,5598.3,61.3,0.1,0.0,9.2,0,,layout_35bf1ca.rst
tile_route_4,csi_tile,6a044c9,detailed route and ECO,42478,5598.3,61.3,10.4,0.0,5.9,0,0,layout_35bf1ca.rst
tile_signoff_3,csi_tile,6a044c9,sign-off (OPEN on mutants and rtl),42478,5598.3,61.3,9.2,0.0,6.5,0,0,layout_35bf1ca.rst
top_place_14,csi_top,35bf1ca,place (tile views of commit 6a044c9),23535,3467.1,,-158.3,-2147.9,,,,layout_35bf1ca.rst
top_cts_9,csi_top,35bf1ca,clock tree (placement estimate),,,,-266.1,-15232.0,6.2,,,layout_35bf1ca.rst
top_route_22,csi_top,35bf1ca,route stage (global routes),,,,-105.7,-2297.5,-22.1,0,,layout_35bf1ca.rst
top_repair_7,csi_top,35bf1ca,hold repair (global routes; detailed routing refused at the -70 ps bound),,,,-99.7,-2018.4,-6.1,0,,layout_35bf1ca.rst
top_place_15,csi_top,3b78b3f,place (tile views of commit 6a044c9),23498,3476.0,,-39.4,-193.7,,,,layout_35bf1ca.rst
top_cts_10,csi_top,3b78b3f,clock tree (placement estimate),,,,-104.1,-1703.9,6.5,,,layout_35bf1ca.rst
top_route_23,csi_top,3b78b3f,route stage (global routes),,,,-92.4,-1239.7,-39.1,0,,layout_35bf1ca.rst
top_repair_8,csi_top,3b78b3f,hold repair (global routes; a hold buffer on rpt_ready; detailed routing refused),,,,-222.4,-3210.4,-15.5,0,,layout_35bf1ca.rst
top_repair_9,csi_top,3b78b3f,hold repair then setup repair on the new global routes (flow of this record; detailed routing not started: hold -15.5 ps against the gate's -15.0 ps),,,,-33.3,-48.4,-15.5,0,,layout_35bf1ca.rst
top_repair_10,csi_top,3b78b3f,hold repair then setup repair then a second hold repair on the new routes' snapshot,,,,-33.3,-54.8,5.0,0,,layout_3b78b3f.rst
top_route_24,csi_top,3b78b3f,detailed route (twelve threads; 1 M6 spacing violation left for the ECO stage),,,,,,,,1,layout_3b78b3f.rst
top_eco_13,csi_top,3b78b3f,ECO on the extracted routed wires (-4.0 ps setup and -7.8 ps hold before; 255 new or changed cells; the whole top routed again to 0 violations),,,,,,,,0,layout_3b78b3f.rst
top_fix_9,csi_top,3b78b3f,fix stage: 1 driver sized for slew and 48 nets routed again to 0 violations; 5 cells to SLVT (4894 of 26875 core cells SLVT),,,,6.2,0.0,5.7,,0,layout_3b78b3f.rst
top_skew_2,csi_top,3b78b3f,skew stage: 0 of 7 useful-skew buffers swapped; hand-off stage setup +6.2 ps at SS and hold +5.7 ps at FF,26875,,,6.2,0.0,5.7,,0,layout_3b78b3f.rst
top_swap_1,csi_top,3b78b3f,setup swap at the slow corner alone with the SPEF read first (sign-off's reading: -35.2 ps and TNS -229.6 ps from ch_valid into the loader's bus register); 214 of 217 cells to SLVT; hold +7.5 ps at the fast corner alone,,,,0.6,0.0,7.5,,0,layout_3b78b3f.rst
top_signoff_1,csi_top,3b78b3f,sign-off of top_skew_2 (stopped at DRC; slack FAIL -35.2 ps at SS from ch_valid into the loader's bus register; 24 checks passed),27531,,,-35.2,-229.6,,0,,layout_3b78b3f.rst
top_signoff_2,csi_top,3b78b3f,sign-off of top_swap_1 (SIGNOFF OPEN: 28 passed; open only on levels),27531,4104.4,65.8,0.6,0.0,7.3,0,0,layout_3b78b3f.rst
top_swap_2,csi_top,3b78b3f,swap stage with the latest flop's clock leaf to SLVT (clkbuf_leaf_84 of the quantizer; flat skew at SS 100.02 ps on top_swap_1 against 100 ps); 215 of 218 swaps kept; setup +0.6 ps at SS alone and hold +7.5 ps at FF alone,,,,0.6,0.0,7.5,,0,layout_3b78b3f.rst
top_signoff_3,csi_top,3b78b3f,sign-off of top_swap_2 (SIGNOFF OPEN: 28 passed; open only on levels; clock skew 87.6 ps),27531,4104.4,65.8,0.6,0.0,7.3,0,0,layout_3b78b3f.rst
top_timing_1,csi_top,3b78b3f,project timing checks on top_swap_2 (flat and clock PASS; model to flat FAIL: +20.5 ps SS / -12.3 ps TT / +13.0 ps FF),,,,4.6,0.0,7.3,,,layout_3b78b3f.rst
