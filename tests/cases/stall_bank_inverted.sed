# Result stall term with the free bank inverted
/assign result_stall = / s/ !bank_free;/ bank_free;/
