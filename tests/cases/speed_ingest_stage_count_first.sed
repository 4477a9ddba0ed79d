# Input stage's beat count restarting at 0 on a first beat, so that ready changes buffers a beat late
s/stage_count_q  <= swath_first ? 11'd1 : stage_count_q + 11'd1;/stage_count_q  <= swath_first ? 11'd0 : stage_count_q + 11'd1;/
