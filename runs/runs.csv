run,level,stage,setup_a_ps,setup_b_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
lane_01,tic_lane,final,53.5,61.0,0,3.0,0,0,1271.1,51.1,lane_01_first_flow.rst
lane_02,tic_lane,global placement,60.1,157.4,0,-6.3,,,1221.1,49.1,lane_02_flow_checks.rst
lane_03,tic_lane,final,34.0,101.0,0,25.3,0,0,1231.2,51.1,lane_03_ir_grid.rst
top_01,tic_top,final,61.7,152.7,0,12.1,0,0,3154.3,54.2,top_01_north_band.rst
top_02,tic_top,final,16.0,122.6,0,10.8,0,0,2599.2,53.2,top_02_route_repair.rst
lane_04,tic_lane,final,36.1,137.4,0,13.8,0,0,1345.3,51.0,lane_04_current_netlist.rst
top_03,tic_top,final,99.4,167.1,0,11.1,0,0,2781.5,55.8,top_03_current_netlist.rst
lane_05,tic_lane,final,21.3,139.5,0,14.2,0,0,,,lane_05_drop_margin.rst
top_04,tic_top,final,61.6,164.8,0,8.6,0,0,,,top_04_core_grid.rst
lane_06,tic_lane,final,33.7,113.4,0,13.7,0,0,,,lane_06_vt_and_padding.rst
top_05,tic_top,final,34.8,157.5,0,6.2,0,0,2826.6,55.9,top_05_route_gate.rst
signoff_01_lane,tic_lane,sign-off,27.8,139.9,0,15.7,0,0,1382.6,52.5,signoff_01_first_full.rst
signoff_01_top,tic_top,sign-off,60.0,165.1,0,7.8,0,0,2535.4,55.7,signoff_01_first_full.rst
top_06,tic_top,final,43.0,156.7,0,14.0,0,0,,,top_06_port_buffers.rst
signoff_02_lane,tic_lane,sign-off,39.0,,0,12.4,0,0,1372.7,,signoff_02_port_buffer.rst
signoff_02_top,tic_top,sign-off (electrical failed),,,,,0,,,,signoff_02_port_buffer.rst
signoff_03_lane,tic_lane,sign-off,41.8,117.3,0,13.6,0,0,1372.2,52.1,signoff_02_port_buffer.rst
signoff_03_top,tic_top,sign-off,43.0,157.9,0,14.0,0,0,2631.2,55.9,signoff_02_port_buffer.rst
top_07,tic_top,final (sign-off slew failed),23.6,144.8,0,18.7,0,0,2645.3,55.6,top_07_cell_growth.rst
signoff_04_lane,tic_lane,sign-off,41.8,117.3,0,13.6,0,0,1372.2,52.1,signoff_04_limits_update.rst
signoff_04_top,tic_top,sign-off,43.0,157.9,0,14.0,0,0,2631.2,55.9,signoff_04_limits_update.rst
top_08,tic_top,final,57.0,154.9,0,14.8,0,0,2647.7,55.6,top_08_scan_enable_tree.rst
lane_07_trial_route,tic_lane,route (trial: hold margin -25 ps and 4 cells to RVT),-25.8,156.6,-53.4,-18.8,0,0,1339.3,50.4,lane_07_eco_stage.rst
lane_07_trial_eco,tic_lane,eco,19.5,86.9,0,20.2,0,0,1398.3,52.6,lane_07_eco_stage.rst
lane_07_trial_route_signoff,tic_lane,sign-off slack and electrical (slack failed),-18.8,157.4,,-20.4,,,,,lane_07_eco_stage.rst
lane_07_trial_eco_signoff,tic_lane,sign-off slack and electrical,26.3,87.7,,20.3,,,,,lane_07_eco_stage.rst
lane_07_eco,tic_lane,eco (nothing to fix),34.6,114.7,0,14.6,0,0,1384.5,52.1,lane_07_eco_stage.rst
signoff_05_lane,tic_lane,sign-off (release 1.0),41.8,117.3,0,13.6,0,0,1372.2,52.1,signoff_05_release.rst
signoff_05_top,tic_top,sign-off (release 1.0),68.9,156.0,0,13.5,0,0,2457.3,55.6,signoff_05_release.rst
top_09,tic_top,final (channels at most 12 um),46.7,119.0,0,11.2,0,0,2783.3,65.7,top_09_channels.rst
top_10,tic_top,clock tree (held mux cells and inverter feeds),51.3,130.0,0,10.2,,,2650.2,65.4,top_10_duty_cycle.rst
signoff_06_lane,tic_lane,sign-off (release 1.1),41.7,36.9,0,15.0,0,0,1375.6,52.2,signoff_06_release.rst
signoff_06_top,tic_top,sign-off (release 1.1),52.0,120.5,0,10.8,0,0,2609.0,65.7,signoff_06_release.rst
eco1_top,tic_top,ECO 1 on release 1.1's final top,46.7,119.0,0,11.1,,0,2784.1,65.7,signoff_07_release_1_2.rst
signoff_07_lane,tic_lane,sign-off (release 1.2; release 1.1's lane),41.7,36.9,0,15.0,0,0,1375.6,52.2,signoff_07_release_1_2.rst
signoff_07_top,tic_top_eco1,sign-off (release 1.2),52.0,120.5,0,10.8,0,0,2609.8,65.7,signoff_07_release_1_2.rst
signoff_08_lane,tic_lane,sign-off (release 1.3; spares),33.3,64.0,0,14.1,0,0,1385.1,52.5,signoff_08_release_1_3.rst
signoff_08_top,tic_top,sign-off (release 1.3; ECO 1 in the RTL and spares),44.4,152.5,0,12.7,0,0,2616.5,65.7,signoff_08_release_1_3.rst
signoff_09_lane,tic_lane,sign-off (release 1.4; release 1.3's lane),33.3,64.0,0,14.1,0,0,1385.1,52.5,signoff_09_release_1_4.rst
signoff_09_top,tic_top_eco2,sign-off (release 1.4; ECO 2 with 14 spares; metal and vias only),36.6,152.5,0,12.7,0,0,2616.5,65.7,signoff_09_release_1_4.rst
signoff_10_r14_lane,tic_lane,release 1.4's layout timed at the fast grade (failing endpoints),-14.7,,,,,,1385.1,52.5,signoff_10_release_1_5.rst
signoff_10_r14_top,tic_top_eco2,release 1.4's layout timed at the fast grade (failing endpoints; sign-off slack with the fast periods),-58.6,-623.8,,12.7,,,2616.5,65.7,signoff_10_release_1_5.rst
signoff_10_lane,tic_lane,sign-off (release 1.5; standard grade),78.3,82.5,0,13.7,0,0,1396.1,53.0,signoff_10_release_1_5.rst
signoff_10_lane_1050,tic_lane_1050,sign-off (release 1.5; fast grade; same layout),30.3,34.5,0,13.7,0,0,1396.1,53.0,signoff_10_release_1_5.rst
signoff_10_top,tic_top,sign-off (release 1.5; standard grade),83.3,157.1,0,15.7,0,0,2622.9,65.7,signoff_10_release_1_5.rst
signoff_10_top_1050,tic_top_1050,sign-off (release 1.5; fast grade; same layout),35.3,157.1,0,15.7,0,0,2622.9,65.7,signoff_10_release_1_5.rst
top_11_east_column,tic_top_wide,global route (candidate; fast grade; slow corner alone),-20.7,134.6,,,33,,2806.5,64.8,top_11_wide_floorplans.rst
top_11_north_band,tic_top_wide_north,global route (candidate; fast grade; slow corner alone),-88.2,141.8,,,958,,3069.0,67.0,top_11_wide_floorplans.rst
signoff_11_lane,tic_lane,sign-off (release 1.6; standard grade; release 1.5's layout),78.3,82.5,0,13.7,0,0,1396.1,53.0,signoff_11_release_1_6.rst
signoff_11_lane_1050,tic_lane_1050,sign-off (release 1.6; fast grade; same layout),30.3,34.5,0,13.7,0,0,1396.1,53.0,signoff_11_release_1_6.rst
signoff_11_top,tic_top,sign-off (release 1.6; standard grade; release 1.5's layout),83.3,157.1,0,15.7,0,0,2622.9,65.7,signoff_11_release_1_6.rst
signoff_11_top_1050,tic_top_1050,sign-off (release 1.6; fast grade; same layout),35.3,157.1,0,15.7,0,0,2622.9,65.7,signoff_11_release_1_6.rst
signoff_11_wide,tic_top_wide,sign-off (release 1.6; derivative; standard grade),75.3,145.8,0,12.4,0,0,2643.7,64.8,signoff_11_release_1_6.rst
signoff_11_wide_1050,tic_top_wide_1050,sign-off (release 1.6; derivative; fast grade; same layout),27.3,145.8,0,12.4,0,0,2643.7,64.8,signoff_11_release_1_6.rst
signoff_12_wide_eco_full_repair,tic_top_wide,ECO stage (build of d1bd1b1; full design-rule repair; failed at extraction),-36.1,127.6,-477.7,31.2,23358,13637,,,signoff_12_release_1_7.rst
signoff_12_wide_eco_targeted,tic_top_wide,ECO stage (same database; one buffer on the failing net; scratch run),20.1,131.1,0,31.2,,0,2901.9,64.9,signoff_12_release_1_7.rst
signoff_12_lane,tic_lane,sign-off (release 1.7; standard grade),78.3,83.7,0,15.0,0,0,1395.2,52.9,signoff_12_release_1_7.rst
signoff_12_lane_1050,tic_lane_1050,sign-off (release 1.7; fast grade; same layout),30.3,35.7,0,15.0,0,0,1395.2,52.9,signoff_12_release_1_7.rst
signoff_12_top,tic_top,sign-off (release 1.7; standard grade),60.3,159.0,0,13.7,0,0,2619.4,65.7,signoff_12_release_1_7.rst
signoff_12_top_1050,tic_top_1050,sign-off (release 1.7; fast grade; same layout),12.3,143.2,0,13.7,0,0,2619.4,65.7,signoff_12_release_1_7.rst
signoff_12_wide,tic_top_wide,sign-off (release 1.7; derivative; standard grade),69.4,135.4,0,14.1,0,0,2739.1,64.9,signoff_12_release_1_7.rst
signoff_12_wide_1050,tic_top_wide_1050,sign-off (release 1.7; derivative; fast grade; same layout),21.4,135.4,0,14.1,0,0,2739.1,64.9,signoff_12_release_1_7.rst
