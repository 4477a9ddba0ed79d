# Placement padding

# Keep a site free on both sides of conb_1, which breaks npc.2 beside some
# cells (o21ai_0, and3_1).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Pad the full adders of the popcount trees in u_score, whose pins crowd the
# horizontal tracks more than the uniform density allows for.
set adder_pad $::env(LANE_ADDER_PAD)
set_placement_padding -masters {sky130_fd_sc_hd__fa_1 sky130_fd_sc_hd__fa_2 sky130_fd_sc_hd__fa_4} \
    -left $adder_pad -right $adder_pad
