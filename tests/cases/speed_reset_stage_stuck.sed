# Lane reset stage that never releases
s/release_q <= 1'b1;/release_q <= 1'b0;/
