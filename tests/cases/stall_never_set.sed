# Result stall flag that never sets
s/end else if (result_stall) begin/end else if (1'b0) begin/
