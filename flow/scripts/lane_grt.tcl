# Lane global route settings

source [file join [file dirname [info script]] cell_padding.tcl]

# Reserve tracks per layer
# Reserve 0.15 on every layer. Larger reserves on met1 and met2 (0.6 and 0.45,
# then 0.4 and 0.3) overflowed over the popcount trees while met4 stayed half
# used, and the platform's 0.2 still left single tracks over on a few edges
# that had free tracks.
set_global_routing_layer_adjustment met1-met4 0.15

# Lighten the reserve on met3
# The last overflow sits on the horizontal layers over the score adders,
# where met3 carries the score fanout, and the detailed router does not need
# the reserve there.
set_global_routing_layer_adjustment met3 0.05
