# CONTROL register of the top with its reset pin tied off
/^ *sky130_fd_sc_hd__[a-z0-9_]* \\u_regs\.control_hold_q\$[^ ]* /,/;$/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
