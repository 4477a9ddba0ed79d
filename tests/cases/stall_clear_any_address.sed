# Result stall flag cleared by bit 6 of a write to any address
/end else if (perform \&\& (access_address == ADDRESS_STATUS) \&\& access_write_data\[6\]) begin/ s/ (access_address == ADDRESS_STATUS) \&\&//
