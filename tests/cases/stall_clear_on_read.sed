# Result stall flag cleared by a read of STATUS with bit 6 set in its write data
/end else if (perform \&\& (access_address == ADDRESS_STATUS) \&\& access_write_data\[6\]) begin/ s/(perform /(access_valid /
