# Result stall flag cleared by bit 5 of a STATUS write
/end else if (perform \&\& (access_address == ADDRESS_STATUS) \&\& access_write_data\[6\]) begin/ s/access_write_data\[6\]/access_write_data[5]/
