run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,commit,note
lane_place_uniform,2026-12-23,apl_lane,3_place,0.928,0.000,,,,233269,8c051b1,uniform placement density; hold not judged before the tree
lane_cts,2026-12-23,apl_lane,4_cts,0.029,0.000,0.100,,,245344,8c051b1,max_skew 0.1 ns; worst path rst_n recovery through hold buffers
lane_grt_adjust_060,2026-12-23,apl_lane,5_1_grt,0.104,0.000,0.104,2376,,,8c051b1,density 0.60 and layer reserves 0.6 0.45 0.2 0.15; stopped at the gate
lane_grt_adjust_040,2026-12-23,apl_lane,5_1_grt,,,,360,,,8c051b1,layer reserves 0.4 0.3 0.15 0.1; stopped at the gate
lane_grt_adjust_020,2026-12-23,apl_lane,5_1_grt,0.453,0.000,,46,,,8c051b1,layer reserves 0.2; stopped at the gate
lane_grt_uniform,2026-12-23,apl_lane,5_1_grt,0.248,0.000,,5,,247061,8c051b1,uniform density and reserves 0.2; stopped at the gate
lane_grt_uniform_015,2026-12-23,apl_lane,5_1_grt,0.189,0.000,,1,,,8c051b1,uniform density and reserves 0.15; stopped at the gate
lane_grt_no_ndr,2026-12-23,apl_lane,5_1_grt,0.372,0.000,0.108,3,,248276,8c051b1,clock tree without non-default rules; no gain and reverted
