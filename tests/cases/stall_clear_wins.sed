# Result stall flag whose clear wins over a set in the same cycle
s/end else if (result_stall) begin/end else if (result_stall \&\& !(perform \&\& (access_address == ADDRESS_STATUS) \&\& access_write_data[6])) begin/
