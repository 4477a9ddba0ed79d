# Result stall term with the sequencer's idle state inverted
/assign result_stall = / s/(state_q == STATE_IDLE)/(state_q != STATE_IDLE)/
