# Score row taken from the count stage, one cycle ahead of its scores
s/score_y_q    <= partial_y_q;/score_y_q    <= count_y_q;/
