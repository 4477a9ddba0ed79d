# Lane picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_def $::env(LANE_DEF)

# Show the cells, not the supply wires over them
save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LANE_IMAGE)
