# Pass counter two bits wide at every size
s/localparam int PASS_BITS = \$clog2(PASSES);/localparam int PASS_BITS = 2;/
