# Write refused flag of the top's STATUS register with its reset pin tied off
/^ *sky130_fd_sc_hd__[a-z0-9_]* \\u_regs\.write_refused_q\$[^ ]* /,/;$/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
