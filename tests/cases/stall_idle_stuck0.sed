# Result stall term with the sequencer's idle state stuck at 0
/assign result_stall = / s/(state_q == STATE_IDLE)/1'b0/
