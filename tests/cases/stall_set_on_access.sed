# Result stall flag that samples its set only in cycles with a host access, as on a clock gated by the access
s/end else if (result_stall) begin/end else if (result_stall \&\& access_valid) begin/
