# Pipeline register's mask flag taken from the loader's request, one cycle early
s/tmpl_pipe_mask_q <= load_mask_q;/tmpl_pipe_mask_q <= load_read_mask;/
