run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,commit,note
top_synth,2026-12-23,luffing_apl,1_synth,,,,,,275200,b1dfdd1,"22,757 cells and 7,086 flip-flops of the top's own logic; lanes and SRAMs black boxes"
top_place_strip220,2026-12-23,luffing_apl,3_place,-0.709,-1.021,0.087,15,,,b1dfdd1,stand-in lane; rst_n bound of 10 ns at the lane recovery; address channel 30 and strip 220
top_place_strip240,2026-12-23,luffing_apl,3_place,0.614,0.000,0.087,4,,411274,b1dfdd1,stand-in lane; address channel 60 and strip 240; reset bound 12.5 ns
top_cts_standin,2026-12-23,luffing_apl,4_cts,0.853,0.000,0.149,8,,423865,b1dfdd1,stand-in lane; strip mouth blockage 120; skew 0.466 and insertion 5.544 ns at slow
top_place_abstract,2026-12-23,luffing_apl,3_place,0.685,0.000,0.087,2,,415778,b1dfdd1,lane abstract without its met5 obstruction; hold with ideal clocks
top_cts_abstract_pairs,2026-12-23,luffing_apl,4_cts,1.655,0.000,0.150,,,,b1dfdd1,insertion 6.138 ns over the limit; taps stopped low on a tree of mixed buffers and inverters
top_cts_abstract,2026-12-23,luffing_apl,4_cts,1.749,0.000,0.150,3,,428192,b1dfdd1,lane abstract; skew 0.444 and insertion 5.331 ns at slow; 0.195 and 2.035 ns at fast
top_place_gpl_keep0,2026-12-23,luffing_apl,3_place,-0.189,-0.189,0.087,38,,,b1dfdd1,GPL_KEEP_OVERFLOW 0; 29171 cells; its tree missed the insertion limit (6.10 ns); not adopted
