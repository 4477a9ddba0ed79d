# Lane 0's reset stage on the lane's gated clock
/u_lane_reset0 (/,/\.clk/ s/(clk)/(lane_clock[0])/
