# Template pipeline register clocked by its own valid, one cycle late
/u_tmpl_pipe_gate (/,/clk_gated/ s/(load_valid_q)/(tmpl_pipe_valid_q)/
