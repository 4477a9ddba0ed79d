# Result stall flag that no write clears
/end else if (perform \&\& (access_address == ADDRESS_STATUS) \&\& access_write_data\[6\]) begin/ s/if (.*) begin/if (1'b0) begin/
