# Partial sum stage clocked by its own valid, one cycle after its counts
/u_gate_partial (/,/clk_gated/ s/(count_valid_q)/(partial_valid_q)/
