# Restart event lost when it follows another restart in the cycle before
s/framing_restart_q <= swath_valid && swath_ready_q && swath_first && in_tile_q;/framing_restart_q <= swath_valid \&\& swath_ready_q \&\& swath_first \&\& in_tile_q \&\& !framing_restart_q;/
