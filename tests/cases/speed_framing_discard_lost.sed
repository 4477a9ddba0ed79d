# Discard event register that never sets
s/framing_discard_q <= swath_valid && swath_ready_q && !swath_first && !in_tile_q;/framing_discard_q <= 1'b0;/
