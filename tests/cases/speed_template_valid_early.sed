# Repeater template select taken ahead of the pipeline register, one cycle before its word
s/assign tmpl_hit = tmpl_pipe_valid_q ?/assign tmpl_hit = load_valid_q ?/
