# Result stall term that ignores the result banks
/assign result_stall = / s/ !bank_free;/ 1'b1;/
