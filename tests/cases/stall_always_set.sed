# Result stall flag that sets in every cycle
s/end else if (result_stall) begin/end else if (1'b1) begin/
