# Framing state's beat count copied one beat ahead of the stage's
s/      beat_count_q  <= stage_count_q;/      beat_count_q  <= stage_count_q + 11'd1;/
