# Score valid taken from the count stage, one cycle ahead of its scores
s/score_valid_q <= partial_valid_q;/score_valid_q <= count_valid_q;/
