# STATUS[6] read as 0
s/register_data = {25'd0, result_stall_q, /register_data = {25'd0, 1'b0, /
