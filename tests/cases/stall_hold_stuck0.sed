# Result stall term with its hold input stuck at 0, so that it never sets
/assign result_stall = / s/ !control_hold / 1'b0 /
