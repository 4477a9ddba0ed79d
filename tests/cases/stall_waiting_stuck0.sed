# Result stall term with the waiting tile stuck at 0
/assign result_stall = / s/ buffer_waiting / 1'b0 /
