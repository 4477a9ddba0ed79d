# Result stall flag holding its value through rst_n
/logic result_stall_q;/,/result_stall_q <= 1'b0;/ s/result_stall_q <= 1'b0;/result_stall_q <= result_stall_q;/
