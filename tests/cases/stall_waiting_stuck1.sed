# Result stall term with the waiting tile stuck at 1
/assign result_stall = / s/ buffer_waiting / 1'b1 /
