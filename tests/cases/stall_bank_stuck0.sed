# Result stall term with its bank input stuck at 0, so that it never sets
/assign result_stall = / s/ !bank_free;/ 1'b0;/
