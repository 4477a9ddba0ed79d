# Pass shifted up one bit at the lanes' row_pass port
s/assign lane_row_pass\[lane\]     = 2'(repeat_row_pass_q\[lane\]);/assign lane_row_pass[lane]     = {repeat_row_pass_q[lane], 1'b0};/
