run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
tile_01_placement,place,68.4,0.0,0.8,0.099,not routed,3880
tile_01_placement_lvt_rvt,place,-25.5,-1741.7,3.1,0.099,not routed,3953
tile_02_clock_tree,cts,3.3,0.0,9.0,-,not routed,4144
top_01_placement,place,-1182.2,-243648.8,-28.6,0.099,not routed,3572
top_02_placement,place,-12.1,-23.7,-11.2,0.099,not routed,3146
top_03_clock_tree_first,cts,-143.1,-254.3,7.1,-,not routed,3788
top_03_clock_tree_unbuffered,cts,-153.4,-791.5,6.4,-,not routed,3598
top_03_clock_tree,cts,-0.2,-0.2,8.2,-,not routed,3542
tile_03_scan_chains,place,90.6,0.0,0.3,0.0995,not routed,3877
tile_04_clock_tree_route,cts,7.7,0.0,9.6,-,not routed,4407
tile_04_clock_tree_route,grt,-1.0,-1.0,9.8,0,not routed,4420
tile_04_clock_tree_route,final,4.3,0.0,6.0,0,0,4420
top_04_global_route,grt,-10.6,-36.3,10.0,0,not routed,3639
top_04_global_route_test_mode,grt,-54.4,-254.6,10.0,0,not routed,3648
tile_08_rebuild,grt,-3.9,-,-,0,not routed,-
tile_08_rebuild,final,2.9,0.0,2.6,0,0,4317.5
top_05_rebuild,cts,0.0,0.0,8.6,-,not routed,-
top_05_rebuild,grt,0.0,0.0,9.7,0,not routed,-
top_05_rebuild,final,-30.5,-1238.5,-,0,0,3605.5
top_06_signoff,final,-30.5,-1231.0,-9.1,0,0,3605.5
top_07_rebuild,cts,-4.6,-4.6,9.0,-,not routed,-
top_07_rebuild,grt,25.6,0.0,5.5,0,not routed,-
top_07_rebuild,final,32.0,0.0,-8.2,0,0,3669.6
top_07_rebuild_signoff,final,25.4,0.0,-6.8,0,0,3669.6
closure_02_tile_rebuild,grt,-37.5,-2101.8,-,0,not routed,-
closure_02_tile_rebuild,final,-7.9,-90.9,-0.2,0,0,4328.3
top_08_clock_trials_trial3,grt,24.7,0.0,1.2,0,not routed,-
top_08_clock_trials_trial2,grt,24.8,0.0,-1.1,0,not routed,-
closure_03_top_eco,final,2.9,0.0,-4.5,0,0,3681.5
closure_03_top_eco_eco2,final,-,-,-1.0,0,0,-
closure_04_tile_vt_swap,final,7.4,0.0,3.0,0,0,4328.3
closure_05_clean_signoff_tile,final,10.1,0.0,3.0,0,0,4328.3
closure_05_clean_signoff_top,final,22.9,0.0,7.2,0,0,-
closure_06_release_runs_tile,final,7.4,0.0,3.0,0,0,4328.3
closure_06_release_runs_top,final,5.0,0.0,1.6,0,0,3643.4
closure_06_release_runs_top_47b9590,final,15.8,0.0,-11.1,0,0,3656.0
closure_07_release_top_5b04089,final,-19.5,-275.4,4.4,0,0,3660.5
closure_07_release_tile_0bf51ee,final,7.4,0.0,3.0,0,0,4328.3
closure_07_release_top_0bf51ee,final,-23.0,-336.7,4.4,0,0,3660.5
closure_07_release_top_ecotrial,eco,1.1,0.0,4.3,0,0,-
closure_07_release_top_dc55f26,final,1.1,0.0,4.3,0,0,3661.0
closure_07_release_tile_dc55f26,final,7.4,0.0,3.0,0,0,4328.3
closure_07_release_top_porttrial,eco,2.0,0.0,4.3,0,0,-
closure_07_release_top_7db4eb4,final,2.0,0.0,4.3,0,0,3664.4
closure_07_release_tile_7db4eb4,final,7.4,0.0,3.0,0,0,4328.3
closure_09_rebuild_1_0_tile_2801d4a,final,7.4,0.0,3.0,0,0,4328.3
closure_09_rebuild_1_0_top_2801d4a,final,2.0,0.0,4.3,0,0,3664.4
closure_09_release_1_1_top_start2,cts,-61.0,-1157.1,12.1,-,not routed,-
closure_09_release_1_1_top_start3,cts,-29.7,-393.1,11.8,-,not routed,-
closure_09_release_1_1_top_start4,cts,-29.1,-368.4,13.0,-,not routed,-
closure_09_release_1_1_top_start5,final,15.6,0.0,6.5,0,0,3717.3
closure_09_release_1_1_tile_start5,final,10.1,0.0,3.0,0,0,4328.3
closure_09_release_1_1_top_start6,final,-9.6,-9.6,6.9,0,0,3680.5
closure_09_release_1_1_tile_start6,final,7.4,0.0,3.0,0,0,4328.3
closure_09_release_1_1_top_start7,final,17.2,0.0,9.7,0,0,3682.1
closure_09_release_1_1_tile_start7,final,7.4,0.0,3.0,0,0,4328.3
closure_10_release_1_2_tile,final,10.5,0.0,5.0,0,0,4328.3
closure_10_release_1_2_top,final,5.1,0.0,5.2,0,0,3668.0
closure_11_release_1_3_tile,final,10.5,0.0,5.0,0,0,4328.3
closure_11_release_1_3_top,final,18.3,0.0,10.0,0,0,3651.1
closure_12_release_1_4_tile,final,10.5,0.0,5.0,0,0,4328.3
closure_12_release_1_4_top,final,18.8,0.0,7.4,0,0,3755.3
closure_13_port_skew_tile,final,10.5,0.0,5.0,0,0,4328.3
closure_13_port_skew_top,final,12.1,0.0,9.2,0,0,3743.2
