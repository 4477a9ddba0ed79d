# Repeater pattern word taken ahead of the pipeline register
s/repeat_tmpl_pattern_q\[lane\] <= tmpl_pipe_word_q;/repeat_tmpl_pattern_q[lane] <= load_word;/
