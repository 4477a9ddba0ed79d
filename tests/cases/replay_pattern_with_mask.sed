s/^\(localparam int REPLAY_PATTERN_LEAD = \)[0-9]*;/\10;/
