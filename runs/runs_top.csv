run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,commit,note
top_synth,2026-12-23,luffing_apl,1_synth,,,,,,275200,b1dfdd1,"22,757 cells and 7,086 flip-flops of the top's own logic; lanes and SRAMs black boxes"
top_place_strip220,2026-12-23,luffing_apl,3_place,-0.709,-1.021,0.087,15,,,b1dfdd1,stand-in lane; rst_n bound of 10 ns at the lane recovery; address channel 30 and strip 220
top_place_strip240,2026-12-23,luffing_apl,3_place,0.614,0.000,0.087,4,,411274,b1dfdd1,stand-in lane; address channel 60 and strip 240; reset bound 12.5 ns
top_cts_standin,2026-12-23,luffing_apl,4_cts,0.853,0.000,0.149,8,,423865,b1dfdd1,stand-in lane; strip mouth blockage 120; skew 0.466 and insertion 5.544 ns at slow
top_place_abstract,2026-12-23,luffing_apl,3_place,0.685,0.000,0.087,2,,415778,b1dfdd1,lane abstract without its met5 obstruction; hold with ideal clocks
top_cts_abstract_pairs,2026-12-23,luffing_apl,4_cts,1.655,0.000,0.150,,,,b1dfdd1,insertion 6.138 ns over the limit; taps stopped low on a tree of mixed buffers and inverters
top_cts_abstract,2026-12-23,luffing_apl,4_cts,1.749,0.000,0.150,3,,428192,b1dfdd1,lane abstract; skew 0.444 and insertion 5.331 ns at slow; 0.195 and 2.035 ns at fast
top_place_gpl_keep0,2026-12-23,luffing_apl,3_place,-0.189,-0.189,0.087,38,,,b1dfdd1,GPL_KEEP_OVERFLOW 0; 29171 cells; its tree missed the insertion limit (6.10 ns); not adopted
top_grt_lane_ndr,2026-12-24,luffing_apl,5_1_grt,,,,0,,,81c1c1a,trial global route of the tree; lane delay chains laid in lines and the wide rule off the last hop into each lane clk pin; was 3 edges at the lane1 and lane2 clk pins
top_grt_incremental,2026-12-24,luffing_apl,5_1_grt,0.724,0.000,0.150,37,,,81c1c1a,flow global route with repair; 0 edges after the first route and 37 after the incremental routes of 123 repair and 382 hold buffers
top_final_first,2026-12-24,luffing_apl,6_final,0.590,0.000,0.040,0,0,433128,81c1c1a,full route after repair; insertion 6.046 and skew 1.099 ns at slow; repair buffers strung into the 1.8 mm tap wire of lane 3
top_final_repeaters,2026-12-24,luffing_apl,6_final,1.648,0.000,0.128,0,0,436406,81c1c1a,tap wires repeated every 900 um; insertion 5.936 and skew 0.527 ns at slow; sign-off run 1
top_cts,2026-12-24,luffing_apl,4_cts,1.961,0.000,0.150,,,427696,81c1c1a,tap repeaters every 1000 um; clkbuf_16 at the end of each delay chain; insertion 5.643 and skew 0.434 ns at slow
top_grt,2026-12-24,luffing_apl,5_1_grt,0.805,0.000,0.141,0,,431951,81c1c1a,full route after repair with 15% reserve on met1 to met4
top_route,2026-12-24,luffing_apl,5_route,,,,,0,,81c1c1a,router converged in 5 iterations; no antenna violation left
top_final,2026-12-24,luffing_apl,6_final,1.143,0.000,0.126,0,0,432684,81c1c1a,extracted at both corners; insertion 5.782 and skew 0.528 ns at slow; 2.101 and 0.187 ns at fast
top_eco,2026-12-24,luffing_apl,6_final,1.143,0.000,0.126,0,0,432704,81c1c1a,8 diodes at lane input pins that the open antenna check flags and the router's check does not
