# Restart event decided from the input stage's tile position, which is a beat ahead
s/assign framing_restart = in_valid_q && in_first_q && in_tile_q;/assign framing_restart = in_valid_q \&\& in_first_q \&\& stage_tile_q;/
