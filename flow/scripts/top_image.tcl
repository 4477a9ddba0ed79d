# Picture of the placed top

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_DEF)

# Show cells, macros, pins and blockages without the wires and the grid
gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
save_image -resolution 1.0 $::env(TOP_IMAGE)
