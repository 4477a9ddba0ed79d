# Result stall term with CONTROL.hold inverted
/assign result_stall = / s/ !control_hold / control_hold /
