# Discard event that never fires
s/assign framing_discard = in_valid_q && !in_first_q && !in_tile_q;/assign framing_discard = 1'b0;/
