# Inner result stage that sees every beat taken, so that the edge stage loses one when both of its registers are full
s/\.result_ready (stage_ready),/.result_ready (1'b1),/
