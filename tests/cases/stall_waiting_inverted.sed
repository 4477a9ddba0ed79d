# Result stall term with the waiting tile inverted
/assign result_stall = / s/ buffer_waiting / !buffer_waiting /
