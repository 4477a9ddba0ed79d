# Ready decided from the framing state's buffer, which changes a cycle after the input stage's
s/      swath_ready_q <= !buffer_full\[stage_buffer_q\];/      swath_ready_q <= !buffer_full[fill_buffer_q];/
