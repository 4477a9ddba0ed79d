# Bit 3 of the top's dropped tile count with its reset pin tied off
/^ *sky130_fd_sc_hd__[a-z0-9_]* \\u_regs\.dropped_tiles_q\[3\]\$[^ ]* /,/;$/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
