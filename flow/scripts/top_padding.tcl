# Placement padding

# Keep a site free on both sides of conb_1, which breaks npc.2 beside some cells (o21ai_0, and3_1).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Pad the peak collector's hold registers by a site on each side. They sit at each lane's peak pins,
# where the lane's pin wires and the next lane's repeater wires pass, and left a met3 edge there one
# track over at global route.
set_placement_padding -instances [get_cells {u_sequencer.u_collect.g_hold*}] -left 1 -right 1
