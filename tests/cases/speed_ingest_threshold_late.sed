# Threshold latched when the first beat leaves the input stage, a cycle after it was accepted
s/    end else if (accept && swath_first) begin/    end else if (in_valid_q \&\& in_first_q) begin/
