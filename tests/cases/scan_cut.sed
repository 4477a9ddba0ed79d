# Scan input of one CONTROL register of the top tied to 0, cutting its chain
/^ *sky130_fd_sc_hd__s[a-z0-9_]* \\u_regs\.anchor_count_q\[2\]\$[^ ]* /,/;$/ s/\.SCD([^)]*)/.SCD(1'b0)/
