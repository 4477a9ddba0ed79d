# Result stall flag cleared in every cycle without a set
/end else if (perform \&\& (access_address == ADDRESS_STATUS) \&\& access_write_data\[6\]) begin/ s/if (.*) begin/if (1'b1) begin/
