# Lane reset stage that is never cleared, so that its lane misses every reset
s/release_q <= 1'b0;/release_q <= 1'b1;/
