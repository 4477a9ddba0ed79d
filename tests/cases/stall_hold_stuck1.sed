# Result stall term that ignores CONTROL.hold
/assign result_stall = / s/ !control_hold / 1'b1 /
