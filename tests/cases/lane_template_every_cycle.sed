# Template input register of the lane loading in every cycle, not only with tmpl_valid
s/end else if (tmpl_valid) begin/end else if (1'b1) begin/
