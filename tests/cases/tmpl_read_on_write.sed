# Read-cycle flag of the template store raised by host writes as well as reads
s/read_cycle_q <= port0_valid_q \&\& port0_write_n_q;/read_cycle_q <= port0_valid_q \&\& 1'b1;/
