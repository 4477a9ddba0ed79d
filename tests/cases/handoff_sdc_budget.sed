# Hand-off constraints with one input budget moved, one reference pin dropped and one moved to another register
/-max 5\.0 \[get_ports result_ready\]/ s/-max 5\.0/-max 5.5/
/set_output_delay .* -min 0\.0 \[get_ports swath_ready\]/ s/{\*}\$outside/-clock clk/
/^# Scan ports/,/^set_false_path/ s/-clock clk -reference_pin \[get_pins {[^}]*}\]/-clock clk -reference_pin [get_pins {u_fit.u_bank.g_entry[11].design_entry_q[28]$_DFF_P_\/CLK}]/
