run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,commit,note
lane_place_uniform,2026-12-23,apl_lane,3_place,0.928,0.000,,,,233269,8c051b1,uniform placement density; hold not judged before the tree
lane_cts,2026-12-23,apl_lane,4_cts,0.029,0.000,0.100,,,245344,8c051b1,max_skew 0.1 ns; worst path rst_n recovery through hold buffers
lane_grt_adjust_060,2026-12-23,apl_lane,5_1_grt,0.104,0.000,0.104,2376,,,8c051b1,density 0.60 and layer reserves 0.6 0.45 0.2 0.15; stopped at the gate
lane_grt_adjust_040,2026-12-23,apl_lane,5_1_grt,,,,360,,,8c051b1,layer reserves 0.4 0.3 0.15 0.1; stopped at the gate
lane_grt_adjust_020,2026-12-23,apl_lane,5_1_grt,0.453,0.000,,46,,,8c051b1,layer reserves 0.2; stopped at the gate
lane_grt_uniform,2026-12-23,apl_lane,5_1_grt,0.248,0.000,,5,,247061,8c051b1,uniform density and reserves 0.2; stopped at the gate
lane_grt_uniform_015,2026-12-23,apl_lane,5_1_grt,0.189,0.000,,1,,,8c051b1,uniform density and reserves 0.15; stopped at the gate
lane_grt_no_ndr,2026-12-23,apl_lane,5_1_grt,0.372,0.000,0.108,3,,248276,8c051b1,clock tree without non-default rules; no gain and reverted
lane_grt_pad1,2026-12-23,apl_lane,5_1_grt,0.449,0.000,0.111,2,,247427,b1dfdd1,full adders padded by 1 site; stopped at the gate
lane_grt_pad2,2026-12-23,apl_lane,5_1_grt,0.393,0.000,0.111,2,,247883,b1dfdd1,full adders padded by 2 sites; stopped at the gate
lane_grt_pad_rc09,2026-12-23,apl_lane,5_1_grt,0.455,,,2,,,b1dfdd1,padding 2 and routability target 0.9; setup from the gate; stopped at the gate
lane_grt_cap_small,2026-12-23,apl_lane,5_1_grt,0.346,0.000,0.100,1,,248991,b1dfdd1,padding 1 and density cap 80% over 320 200 440 310 um; stopped at the gate
lane_grt_cap_small_pad2,2026-12-23,apl_lane,5_1_grt,0.489,0.000,0.077,0,,247089,b1dfdd1,padding 2 and the small cap; the cap left in the DEF made it unreadable
lane_grt_cap_removed,2026-12-23,apl_lane,5_1_grt,0.372,0.000,0.112,1,,245724,b1dfdd1,small cap removed after global placement; stopped at the gate
lane_grt_cap_wide,2026-12-23,apl_lane,5_1_grt,0.429,0.000,0.087,0,,246515,b1dfdd1,padding 2; target 0.9; cap 80% over 300 180 470 330 um removed after placement; in use
lane_route,2026-12-23,apl_lane,5_2_route,,,,,0,,b1dfdd1,converged in 5 iterations on 8 threads in 2.5 s; 0 antenna violations
lane_final_metal_fill,2026-12-23,apl_lane,6_final,0.383,0.000,0.062,,0,246544,b1dfdd1,with metal fill; met5 fill blocked the abstract and fell out of the GDS; superseded
lane_final,2026-12-23,apl_lane,6_final,0.372,0.000,0.061,,0,246544,b1dfdd1,extracted parasitics; no metal fill; rst_n recovery 0.58 ns
lane_signoff_fill,2026-12-23,apl_lane,signoff,0.512,,0.052,,0,239280,b1dfdd1,timing layout logic decks; FAIL on power and ir (no bench) and gds/wires (metal fill)
lane_signoff,2026-12-24,apl_lane,signoff,0.512,,0.052,,0,239281,b1dfdd1,timing layout logic decks without metal fill; all pass but power and ir (no bench yet; pending)
